# Layout of the four repairs, and the flow checks that judge it

Four RTL defects seen at the pins and registers were repaired, each where
its cause lies:

| Unit | Cause | Repair |
|---|---|---|
| `lane_init` | the one timer of STARTED, CONNECTING and CONNECTED counted while INIT1 arrived, so a partner still training cost a failed attempt every init timeout and, after three, a reload | the timer holds and no timeout is taken while the lane is in sync and receives INIT1 (da04cde) |
| `link_tx` | one round-robin pointer, moved by every frame, also by frames picked for their priority or reservation, so the turn restarted after the reserved VC | one pointer per pick key (priority and below-reservation), moved only by picks at that key; the best key is registered with the candidates (01b869c) |
| `regfile` | the global decode took any address from 0x000 to 0x0FF and used five address bits | global registers decode 0x000 to 0x01F only; the other regions already decode every bit (f9b0873) |
| `link_layer` | the port reset, a few cycles after the disconnection, cleared the backlog of dropped messages still being reported one per cycle | the event backlogs take the core reset alone (e5400c1) |

In the same layout the event trace's pop leaves the register file from a
register of its own, answered a cycle later (f9b0873): the pop from the
access register was the worst clk_core path of seed 2 on eac59a1. The box
set in use became the flip-flop gutter alone (`ffgutter4`, fe6e27b), since
every set with a port region stalls in legalisation
(`runs/2026-12-24-bc-closure`).

The flow's checks were repaired too. The settings that decide an image
(`PNR_REGIONS`, `PNR_FLOORPLAN`, `PNR_PLACER`, `PNR_RIPUP_LIMIT`) are in the
stage hash, `syn/pnr.sh` removes every earlier result, `stamp` and `ok`
included, when it starts, the summary records the settings, and the seed
and closure checks refuse an image made with others (doc/floorplan.rst,
Flow settings). `scripts/crossing_report.py` adds the 1 ns clock-tree
allowance to every skew and data figure before it is held against its bound.
`tests/flow/crossings.sh` and `tests/flow/pnr_stage.sh` fail on the scripts
of 8dcefa0 (8 of 9 stage cases, and the two allowance cases, which passed
there 0.5 ns inside their bounds) and pass now.

The rule scenarios are in `runs/2026-12-25-rule-scenarios`.

## Unit benches, planted faults, size

On fe6e27b, whose RTL is that of ad04aa2: `make unit` passed all 20
suites, and `scripts/mutate.py check` caught 20 planted faults with rows
22 and 23 as listed misses (`mutants: 20 caught, 2 listed misses, 0 not
caught`). Row 28, which widens the global offset to six bits, is now caught
by the lint of `regs_smoke` alone.

`make growth`:

    link_layer  1.0  LUT4   5638  CCU2C  1042  DPR16X4   14  size   7778  block RAM 28
    link_layer  now  LUT4   6055  CCU2C  1066  DPR16X4   52  size   8395  block RAM 28
    link_layer  growth +7.9% against a limit of +10% (8555), block RAM +0: met
    crossbar    now  LUT4   5358  CCU2C   636  DPR16X4  128  size   7142  block RAM 0
    crossbar    growth +6.8% against a limit of +10% (7354), block RAM +0: met

The repairs cost 44 of the link layer's 8,555 (8,351 on 30cf0ac).

Synthesis of the whole design: `LUT4 47863, CCU2C 6655 (about 61173 LUT4
with carry), FF 36565, LUT RAM 419, block RAM 99`, against 47,754 and 6,647
on 8dcefa0.

## Out of context

| Unit | Seed | Before | ad04aa2 |
|---|---|---|---|
| link_layer | 1 | 119.10 MHz (30cf0ac) | 103.12 MHz |
| link_layer | 2 | 110.89 MHz (30cf0ac) | 100.57 MHz |
| regfile | 1 | | 118.6 MHz |

Both link-layer paths now run through the per-key pick. Seed 2: from the
registered best key through its pointer and the round-robin pick into
`chosen`, 9.94 ns with 7.39 ns of routing. Seed 1: from the multi-lane
ready through the transmit ends and the best key's OR into its register,
9.70 ns. The unit still meets 100 MHz.

## Whole image, committed flow

`make seeds` on ad04aa2 (`ffgutter4`, static placer, rip-up limit 300),
seeds 1 to 4 side by side. Seed 4 gave the same figures as an exploratory
run of the same netlist and settings made before the flow changes, so the
flow changes did not move the image.

| Seed | Outcome | clk_core | clk_tx | clk_rx[0] / [1] / [2] | osc_clk | Hold, crossings |
|---|---|---|---|---|---|---|
| 1 | 300 rip-up iterations, then routed again without rip-up | 70.58 MHz | 148.06 | 142.57 / 165.70 / 146.33 | 136.84 | pass, pass |
| 2 | rip-up diverged: 48 overused wires at iteration 75, 557 at 125, 5,351 at 174; stopped by hand after 95 minutes of routing | none | | | | not run |
| 3 | rip-up diverged: 176 overused wires at iteration 50, 1,533 at 125, 5,926 at 160; stopped by hand with seed 2 | none | | | | not run |
| 4 | routed with rip-up in 126 iterations | 74.49 MHz | 161.42 | 161.42 / 164.07 / 153.30 | 143.60 | pass, pass |

Targets are 75 MHz for clk_core, 150 MHz for clk_tx and clk_rx, 25 MHz for
osc_clk. No seed meets every clock, so closure on the same pins is not
shown. Seeds 2 and 3 would have taken hours more to reach the rip-up limit
(one iteration every one to two minutes at the end, against 300), so they
were stopped; their overuse fell for about 50 to 75 iterations and then
rose as timing-driven rip-up tore up nets that failed timing (failing nets
rising from 70 to 13,389 on seed 2).

Seed 4 routed with rip-up in 126 iterations. Its worst clk_core path runs
through port 2's link receiver, from the received word through the
sequence compare and the broadcast commit into the capture enable of the
frame's channel, with 2.23 ns of logic and 11.19 ns of routing across 60
columns:

    clk-to-q  0.40  0.40 Source g_port[2].link.receive.word_TRELLIS_FF_Q_13.Q
    routing   2.18  2.58 Net ...crc_error_LUT4_Z_D_LUT4_Z_1_D[1] (113,36) -> (90,41)
    routing   1.75  6.80 Net ...word_bc_LUT4_A_Z[3] (90,42) -> (104,24)
    routing   3.23 11.21 Net ...crc_error_LUT4_Z_D_LUT4_Z_1_D_LUT4_C_B[2] (114,24) -> (68,42)
    routing   2.04 13.42 Net ...in_reported_..._LUT4_D_Z[0] (68,42) -> (53,55)
    setup     0.00 13.42 Source g_port[2].link.receive.frame_channel_TRELLIS_FF_Q_6.CE
    2.23 ns logic, 11.19 ns routing

Seed 4's crossings pass with the allowance (`crossings: pass`) and its
hold passes (`hold: pass`, least clk_core slack 0.043 ns with the device
skew of the clock tree model, 0.317 ns without, on a LUT RAM write address
in a transmit BC queue). Seed 1's pass too. Both were run by hand on the
routed seeds (`scripts/crossing_report.py`, `scripts/hold_report.py`),
because `make seed-N` stops when timing fails. Seed 1 ran its 300
rip-up iterations and was routed again without rip-up; its worst clk_core
path detours from (74,64) to (83,9) and back in port 2's link transmitter.

`placement-seed4.png` is the placement of seed 4 (`scripts/placement_png.py`;
dark red, green and blue are the link layers of ports 0, 1 and 2, light
shades their lanes and multi-lane layers, orange the crossbar, purple the
register file). Without port regions the placer put port 0's link layer at
the bottom of the die, far from its lanes and multi-lane layer at the top
left, as the unconstrained flow of version 1.0 did. The centres of the cells
of seed 4, in tiles:

| Unit | Cells | x | y |
|---|---|---|---|
| port 0 link layer | 11,328 | 41.9 | 78.2 |
| port 0 multi-lane layer | 3,052 | 38.9 | 19.7 |
| port 1 link layer | 12,620 | 50.8 | 43.3 |
| port 1 multi-lane layer | 2,962 | 18.1 | 50.3 |
| port 2 link layer | 11,643 | 99.3 | 40.2 |
| port 2 multi-lane layer | 3,018 | 117.6 | 44.0 |
| crossbar | 13,551 | 84.9 | 62.4 |
| register file | 4,575 | 67.8 | 16.9 |

A region that keeps port 0's link layer in the upper half is what version 1.0
used, and it is what no placer legalises at this fill.

## Exploratory: seeds 5 to 8 of the committed flow

The same netlist and settings with seeds 5 to 8, to see whether another
seed converges as seed 4 does (`PNR_OUT` of their own, so they stand for no
committed image). None did: each ran its 300 rip-up iterations with 0 to 27
overused wires and 34 to 319 nets failing timing at the end, and was routed
again without rip-up.

| Seed | clk_core | clk_tx | clk_rx[0] / [1] / [2] |
|---|---|---|---|
| 5 | still routing without rip-up when the record was written (957 overused wires at iteration 214) | | |
| 6 | 63.49 MHz | 146.71 | 161.97 / 126.84 / 166.94 |
| 7 | 58.56 MHz | 161.79 | 157.48 / 153.73 / 144.61 |
| 8 | 66.61 MHz | 148.04 | 160.88 / 157.83 / 148.88 |

Routed without rip-up, the image misses clk_core by far and one or two of
the 150 MHz clocks, so a seed closes only where timing-driven rip-up
converges, as on seed 4.

## Exploratory: link layers in thirds of the die

`PNR_REGIONS=thirds_ffgutter4` (`thirds_ffgutter4.patch` adds the set to
`syn/floorplan.py` of ad04aa2: port 0 in the upper left, port 1 in the lower
left, port 2 in the right half, no overlap) with the analytic placer, seeds
1 and 2, stopped in legalisation on both:

    ERROR: Unable to find legal placement for cell 'g_port[2].link.transmit.bc_room_valid_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_B_1_Z_LUT4_Z_1' of type 'TRELLIS_COMB' after 10001 attempts

so boxes that do not overlap fail the analytic placer as the overlapping
halves did.

## Other release checks on ad04aa2

| Check | Result |
|---|---|
| `make fourstate` | `fourstate: all checks passed`, 84 s |
| `make netlist` | the planted fault at the SPI output caught (`FAIL id: ID acb4adce`), then `== PASS smoke (3258 s wall)` on the netlist of ad04aa2, after the netlist view gained the link layer's reset leaf (628c542); before it the netlist testbench did not build |
| `make pack` | `check_flow: PASS`, `pack cases: all expectations met` |
| rule scenarios | `init_training`, `qos_reserved`, `register_decode`, `bc_reset_drops` pass with the testbench of 3b5dcec (230 to 281 s wall each) |
| `register_sweep` | fails with the testbench of ad04aa2 (4 mismatches, the register map of version 1.0); passes with that of 3b5dcec, 17 checks (786 s wall) |
| line coverage | `coverage: PASS total 98.0% (4023 of 4104 lines), threshold 90%`, over 58 scenarios (every scenario but the 16 rate scenarios) with the testbench of 20007c6, 6,081 s wall; a run over every scenario was started beside the top-level run and stopped, as it would not have ended in the session |

### Top-level scenarios

Every scenario of `tb/top/run.sh all` but the four rule scenarios was run
with the testbench of ad04aa2 on its RTL (`bash tb/top/run.sh`, four and
then eight side by side); the
rule scenarios, `register_sweep` and `neg_double_faults` were run again with
the testbenches of 3b5dcec and 20007c6, whose changes are to the
testbench alone.

| Verdict | Scenarios |
|---|---|
| pass | 62 of the 70 run with the testbench of ad04aa2, the negatives among them |
| listed miss | `rate1024_vc1`, `standard_vc1`, `rate1024_vc1_bc`, `standard_vc1_bc` (known issue 3), `resend_corrupted` (known issue 4), `bc_faults` (`bc_faults_br1_switch`, known issue 18), each failing exactly its listed checks |
| fail, then pass | `register_sweep` (the register map of version 1.0; passes with the testbench of 3b5dcec) and `neg_double_faults` (three planted checks no longer failed under the NACK-again rule; passes as planted with the testbench of 20007c6) |
| pass, testbench of 3b5dcec | `init_training`, `qos_reserved`, `register_decode`, `bc_reset_drops` |

The rate table of the run (`scripts/rate_table.py`), Gb/s, the lowest in and
out of the three ports:

    case           pattern      lanes  target  min in min out  result
    rate64         uniform          4   1.600   1.717   1.700  PASS
    rate64         uniform          3   1.200   1.287   1.273  PASS
    rate65         uniform          4   1.600   1.647   1.630  PASS
    rate1024       uniform          3   1.200   1.362   1.255  PASS
    standard       uniform          3   1.200   1.336   1.229  PASS
    rate1024_vc1   uniform          4   1.600   1.571   1.540  MISS, listed in known issue 3
    standard_vc1   uniform          3   1.200   1.059   1.089  MISS, listed in known issue 3

Every other case of the eight is met. `bc_overtake` gives a worst latency
of 1,949 ns on four lanes (bound 2,080) and 2,283 ns on three (bound
2,450), as on eac59a1; `bc_flood_rate` 1.407 to 1.414 Gb/s out against a
floor of 1.28.

## Not run

Hold and crossings of seeds 2 and 3, which have no routed image. Line
coverage over the rate scenarios. The release run (`make release` on a
clean checkout) of version 2.0.
