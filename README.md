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
what it needs and calls `make ci`.

Full-size runs are make targets outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | place and route of the whole image on the committed seed, and ecppack |
| `make seeds` | place and route on seeds 1 to 4 side by side, each followed by its crossings and hold |
| `make crossings` | routed bounds of every clock-domain crossing on the committed seed |
| `make hold` | hold slack of every clock on the committed seed, from nextpnr's SDF |
| `make ooc` | each unit placed and routed out of context at 4/3 of its clock |
| `make model` | the Murphi models of the link protocol (about 30 minutes) |
| `make fourstate` | the whole design in Icarus, four-state, from reset to 40 us |
| `make netlist` | the smoke scenario on the synthesized netlist (about 100 minutes), after a short run with a planted fault at its SPI output that must fail |
| `make coverage` | line coverage of the RTL by every top-level scenario (about 30 minutes) |
| `make top-all` | every top-level scenario, seven side by side (`TB_JOBS` in `tb/top/run.sh`) |
| `make rates` | the rate scenarios (64, 65 and 1,024 bytes and the standard sizes, eight VCs and one) with 2,000 us windows, and their table |
| `make release` | all of the above from committed files, with its record in `runs/` (`scripts/release.sh`) |

Stages whose inputs' content has not changed are kept in `build/`, which may
be a link to a cache folder.

## Status

Figures name the run and commit that made them. The design is that of commit
9ddc534 and the testbench that of 0ea3745 unless a line says otherwise.

Met:
- The pin plan is committed and frozen; its checker passes on it and fails on
  each of eighteen bad plans.
- The Murphi message model has the repeated NACK (below) and passes, with its
  planted faults caught, among them the old behaviour against the new check
  (`runs/model`).
- Every unit has its RTL, its own smoke test and an independent bench written
  from the specification. The repeated NACK has new cases in both the
  multi-lane and the link bench, each seen failing on a bad input.
- On the committed seed the whole image meets every clock, crossings and hold
  included (`runs/2026-12-22-pnr-full-7`, 9ddc534): clk_core 76.60 MHz against
  75, clk_tx 164.02, the receive clocks 155.98 to 161.26 against 150. Every
  edge clock is on dedicated routing. About 56,000 LUT4 (43,568 LUT4 and 6,073
  CCU2C), 32,415 FF and 99 block RAMs.
- Hold is now computed outside nextpnr from its SDF (`scripts/hold_report.py`),
  with the clock-tree skew figures of `doc/budgets.rst`, which are assumed.
  Every clock meets hold on the committed seed. The check fails on twenty bad
  inputs in the flow tests.
- Line coverage of the RTL by the top-level testbench was 96.3% on 3bfb471
  (3,320 of 3,449 lines, `doc/coverage.rst`), against 90%; it has not been
  run on 9ddc534.
- Planted faults: rows 1 to 6, 8, 9, 15 and 16 are caught, the faults in `syn/` by the
  pack step that they change (`syn/pnr.sh` with `PNR_PACK_ONLY=1`).
- The transmit phase of clk_tx is set at run time from TX_PHASE (reset value
  6, derived in `doc/budgets.rst` from assumed insertion delays), and every
  external interface has its budget with the assumed figures marked.
- The rule that a link layer sends NACK(E) again when the partner first
  reports its new epoch brings the case of a lost first ALIGN within 5 us at
  both ends: 4.44 us from the router and 3.71 us into it (`bit_errors`), and
  3.62 and 4.31 us in the mirror case, where the router's ALIGN is lost at the
  partner (`mirror_bit_errors`). It was 5.13 us. The rule was reviewed by
  working ten cases through it (`doc/review_nack_repeat.rst`); its findings
  are rows NR-1 to NR-7 of `doc/design_review.rst`.
- The partner model now follows the specification where it departed from it
  before (resend on its own switch, answer round, duplicates acknowledged at
  their SDF), and faults can be injected at its receiver, in the router's
  transmit direction. `doc/testbench.rst` lists what still departs and why.
- Rates are measured per payload word with the error bound printed beside
  each figure (0.006 Gb/s over 400 us, 0.010 over 200 us).

Top-level scenarios (`tb/top/run.sh all`, run on the design of 9ddc534 before
its routing-table address change, which only gates when that register loads,
with the testbench of 0ea3745 before its last three edits: the resume of the
lost first ALIGN held to 5 us, the names of three checks and the list of
`neg_lanekill`). `standard`, `standard_vc1`, `rate64`, `skew16`, `clockstop`,
`lanekill`, `mirror_lanekill` and `mirror_clockstop`, run again on 0ea3745,
gave the same verdicts and the same figures to the last digit:

| Scenario | Result and figures |
|---|---|
| `standard` | pass; 4 lanes out 1.783 to 1.820 (permutation), 1.645 to 1.817 (uniform); 3 lanes out 1.273 to 1.367 Gb/s |
| `rate64` | pass; 4 lanes out 1.663 to 1.708, 3 lanes 1.276 to 1.292 Gb/s, both patterns |
| `rate65` | fail on uniform, 4 lanes: out 1.631, 1.595, 1.627 +- 0.009 Gb/s; permutation 1.641, 3 lanes 1.212 to 1.246 pass |
| `rate64_vc1`, `rate65_vc1`, `standard_vc1` | permutation passes on 4 and 3 lanes (1.715 to 1.722 at 64 bytes); uniform fails, down to 1.487 (65 bytes) and 0.931 Gb/s (standard, 3 lanes) |
| `lanekill` | fail in one of 16 resumes: 3.10 to 4.71 us, and 5.09 us into the router on two lanes with skew |
| `mirror_lanekill` | every resume 2.76 to 4.44 us; fails on its event check |
| `skew16`, `mirror_skew16` | kill resumes 3.57/4.17 and 3.36/3.56 us; the mirror fails on its event check |
| `bit_errors`, `mirror_bit_errors` | see above; the mirror fails on its event check |
| `burst255`, `burst256` | pass |
| `mirror_burst255`, `mirror_burst256` | fail on their event checks (a retry timeout after 255 errors; a lane reinit counted at the router) |
| `clockstop` | pass; `mirror_clockstop` fails on its event check |
| `credit_withhold`, `imitate`, `smoke` | pass |
| `selftest` | pass: generators of all three ports checked, port 2 looped, one planted word reported |
| `counter_race`, `register_sweep`, `clock_bounce` | pass |
| `supervisor` | fails 3 of 21: the concurrent write and reload, the failed state (reloads go on) |
| `reset_port` | pass, with the stale frame now held until the router's clear |
| `reset_rx` | fails: 2 packets lost on port 1's output |
| `reset_lane` | fails: resume 5.95 us into the router |
| `reset_core`, `reset_pin` | fail on their event check (trace 0x32 unexpected) |
| `neg_mirror` | pass: its eight planted checks fail |
| `neg_lanekill` | one more check fails than planted before the list was updated |
| `neg_reset` | fails: the planted reset of two ports no longer trips the reset guard |

Open: see the known issues.

## Known issues

1. Timing closes on the committed seed only. At 9ddc534 clk_core is 76.60 MHz
   on seed 1 and 74.69 on seed 4 (clk_rx[0] 149.25 there). Seeds 2 and 3
   were still in timing-driven rip-up, 26 and 338 end points failing, when
   they were stopped after 834 and 706 router iterations; `syn/pnr.sh` has no
   iteration limit for that rip-up (`runs/2026-12-22-pnr-full-7`). The worst
   paths left run from a VC buffer's block RAM through the link receiver's
   stream select (seed 1) and through a lane init timer into its next state
   (seed 4). Synthesis had merged the routing-table address with the register
   read address in spite of a keep attribute, which put the register read
   multiplexer on the worst path of seeds 1 and 3 before 9ddc534. The 5%
   margin on clk_core wanted for the broadcast change (78.75 MHz on every
   seed) is not reached.
2. Hold is checked against assumed clock-tree skew figures (25 to 500 ps by
   level, `doc/budgets.rst`). Under them seed 1 of 7819a7f failed one clk_core
   path by 0.098 ns (`runs/2026-12-22-hold`); seed 1 of 9ddc534 passes. The
   transfer inside each ODDRX2F (eclk_tx to clk_tx) is not checked.
3. Repeated NACK, finding NR-1: in a clean lane kill the repeated NACK can
   restart a resend already at E. The derived resume is 5.73 us on two lanes,
   and `lanekill` measured 5.09 us into the router on two lanes with skew. A
   marked repeated NACK, ignored by a transmitter that has already selected
   SDF n since its last resend request, is proposed and not built. The
   specification's step budget for a lost first ALIGN gives 6.71 us one way
   and 5.41 us the other even with the rule, so the measured 4.44 and 3.71 us
   rest on steps running shorter than budgeted.
4. `reset_lane` resumes 5.95 us into the router, above 5 us; the cause has
   not been traced.
5. `reset_rx` loses two packets on port 1's output after rst_rx[1]. The same
   happens with the RTL of 3bfb471 and the new partner model, so the change
   that exposed it is in the partner model; whether router or partner is at
   fault has not been traced.
6. The event checks expect no REINIT_COUNT without an exit planted at the
   router, so every mirror scenario fails them: a fault at the partner's
   receiver makes the router's lane reinit too. `mirror_burst255` also shows
   a retry timeout (finding NR-6), and `reset_core` and `reset_pin` a
   receive-clock-returned trace entry the check does not expect.
7. Supervisor: a host write of the capture setting in the reload's cycle did
   not give the documented outcome, and a lane whose protected copy is bad
   goes on reloading (7 reloads in 2,468 us) instead of ending in the failed
   state.
8. `neg_reset`: the reset guard no longer catches two ports reset together
   without waiting for the crossbar to drain.
9. One VC: the link layer now shows the next header while a packet streams
   and the crossbar grants one VC back to back, so the permutation pattern
   meets the targets on one VC. Under the uniform pattern a single head per
   input caps an input at 0.932 of the line at 64 bytes and 1.539 Gb/s at
   65 bytes (derived in the specification's rate budget), so `rate65_vc1` and
   `standard_vc1` uniform stay below 1.6 and 1.2 Gb/s. `rate65` uniform on
   eight VCs misses by 0.005 Gb/s on one port.
10. Resources exceed the estimates: about 56,000 LUT4 against 45,600. The
    design was neither padded nor cut to the estimates. Block RAMs are 99
    against 110.
11. `make ci` passed in 1,505 s on a clean clone of 1afc8c0 (this machine,
    shared, 15 cores), above the 1,200 s aim; an earlier run pinned to four
    cores took 1,987 s. The unit benches (link_tx_smoke about 1,280 s,
    selftest_smoke about 1,000 s) hold it there.
12. Line coverage was measured on 3bfb471 (96.3%) and has not been run on
    9ddc534. Its waivers are by line number; they were moved to the
    simulation-only blocks of 9ddc534 by hand, and the report fails if a
    waived block moves again.
13. Rows 7 and 10 to 14 of the planted-fault table, all in `rtl/xbar`, each
    widen a declaration or a replication by one bit that is never read, so
    each passes the crossbar bench and is proven equivalent (Yosys, every
    equivalence cell proven; `scripts/mutant_equiv.sh`, which fails with 30
    unproven cells on a non-equivalent crossbar). They stay listed. The
    off-by-one operator now leaves declarations alone; rows 15 and 16, drawn
    after that change, are caught by the crossbar bench.
14. A frame whose retry-buffer word is upset is delivered with that word
    (parity error counted and traced); the protocol cannot recover the data.
15. The DELAYF tap step, the capture-window figures, the clock insertion
    delays behind the TX_PHASE reset value and the clock-tree skew are
    assumed. Training accepts an 8-tap eye where the budget needs 10.
16. The register file counter bank clears its pending counts synchronously
    while reset is held, and the link layer's session register and two edge
    flags have no reset on purpose; every other reset asserts asynchronously.
17. Trace code 0x06 is recorded for every failed lane init attempt, not only
    for a failed training, because the lane PHY does not tell them apart.
18. The self-test checkers of ports 0 and 1 see generator traffic only in
    their unit benches, because the partner model cannot send self-test
    packets; port 2 is looped onto itself at the top level. SELFTEST_CONTROL
    bit 31 has no time limit by design; the host ends a wait with a port
    reset (specification, Self-test).
19. The netlist run has no negative case, and the four-state and netlist runs
    were not repeated on 9ddc534.
