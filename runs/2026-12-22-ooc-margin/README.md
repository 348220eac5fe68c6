# clk_core margin: RX VC buffer reads, lane init timer, receive error window

Out-of-context runs (`syn/ooc/link_rx/run.sh` on seeds 1 and 2,
`syn/ooc/phy/run.sh`) on the RTL of ce548f9 and on the changed RTL, then
`make seeds` on the whole image twice. The specification asks for 5% margin
on clk_core on every seed (78.75 MHz against 75) and 150 MHz on clk_tx and
the receive clocks.

## Paths and changes

The worst clk_core path of `runs/2026-12-22-pnr-full-7` on seed 1 ran from
an RX VC buffer's block RAM (4.26 ns clock to output) through the stream
select into `xin_data`. The RAM is now read a cycle early, with the address
that the next cycle would have used, and its word is registered beside the
block (`read_data` in `link_rx_vc.sv`). Every consumer sees the same word in
the same cycle as before, so the crossbar input stream keeps its timing and
rate: one word per cycle from the cycle after the grant, back to back on one
VC. The grant now reaches the RAM address, through the last multiplexer only.
The boundary is taken a cycle late inside the VC, which keeps every read of
a complete packet at least one edge after its last write (a one-word
malformed packet can otherwise be committed on the edge that writes it). A
head is therefore shown one cycle later after a commit. The length check and
the position of the next header are registered as the head word loads, and
`link_rx` flags the last and the second-to-last word of a stream from
registers (`stream_end`, `stream_end_next`).

Seed 4's worst path ran through lane 9's init timer compare into the next
state and back into the timer restart. The three compares of `lane_init.sv`
(end of WAIT, full timer, init timeout) are now made on the next count and
registered. Their timing is unchanged except that the timeout compare sees
`init_timeout` a cycle late, so a write of INIT_TIMEOUT takes effect a cycle
later.

In the first whole-image run below, clk_rx[0] failed on seeds 1 and 2 on the
same path: lane 1's loss of signal and hunt request into the enable of the
error window count (`lane_rx_fabric.sv`). The window now counts only in SYNC
and is cleared in every other state, away from the hunt and loss terms. A
count made in the cycle that leaves SYNC is cleared before anything reads
it. Seed 4's clk_rx[0] path of `runs/2026-12-22-pnr-full-7` was not found,
because the log of that run was not kept.

## Out of context

| Unit, clock at 100 MHz | Seed 1 before | Seed 2 before | Seed 1 after | Seed 2 after |
|---|---:|---:|---:|---:|
| `link_rx` with session (`link_rx_top`) | 117.33 | 120.77 | 133.49 | 131.11 |
| `lane_init` | 139.5 | 151.1 | 148.7 | 178.8 |

| Resource | Before | After |
|---|---:|---:|
| `link_rx_top`, TRELLIS_COMB placed | 3,682 | 4,079 |
| `link_rx_top`, TRELLIS_FF | 1,733 | 2,207 |
| `link_rx_top`, DP16KD | 16 | 16 |
| `lane_init`, TRELLIS_COMB placed | 159 | 167 |
| `lane_init`, TRELLIS_FF | 49 | 52 |

Before the change the worst `link_rx_top` path on seed 1 was the RAM into
`xin_data` (8.52 ns). With only the registered word, the early address
carried two adders and the stream's byte count into the RAM address (8.48
ns, 117.86 and 123.76 MHz). After the final change seed 1 ends in
`stream_end` and seed 2 in the frame state:

    Info: Max frequency for clock 'clk': 133.49 MHz (PASS at 100.00 MHz)
    Info:      setup  0.00  7.49 Source receive.stream_end_TRELLIS_FF_Q.DI
    Info: Max frequency for clock 'clk': 131.11 MHz (PASS at 100.00 MHz)
    Info:      setup  0.00  7.63 Source receive.crc_error_..._TRELLIS_FF_Q_1.DI

`lane_rx_fabric` was not run out of context after the error window change.

## Whole image

`make seeds` with `PNR_RIPUP_LIMIT=0` on the second run. In both runs
`syn/pnr.sh` stopped the first, rip-up run of each seed during placement,
because the static placer also writes lines with `iter=`, and routed again
without rip-up. Its `kill` reaches the subshell and not nextpnr, so the
rip-up runs went on in the background. On seeds 2 and 3 of the second run
the script then failed on that kill, and only the rip-up run went on. Seed 3
below is that rip-up run, finished after 85 router iterations. Seed 2's was
stopped after 242 iterations with 11 failing end points and gave no figures.
So seeds 1 and 4 were routed without rip-up, unlike
`runs/2026-12-22-pnr-full-7`.

| Clock (MHz) | Target | full-7 s1 | full-7 s4 | First s1 | s2 | s3 | s4 | Final s1 | s3 | s4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| clk_core | 75 | 76.60 | 74.69 | 78.64 | 70.85 | 67.06 | 77.80 | 78.83 | 78.15 | 77.50 |
| clk_tx | 150 | 164.02 | | 165.70 | 159.26 | 159.16 | 165.65 | 166.28 | 169.64 | 147.91 |
| clk_rx[0] | 150 | 159.80 | 149.25 | 145.05 | 147.80 | 161.47 | 163.69 | 165.21 | 148.94 | 164.74 |
| clk_rx[1] | 150 | 155.98 | | 156.05 | 179.31 | 160.00 | 152.11 | 165.07 | 157.06 | 168.72 |
| clk_rx[2] | 150 | 161.26 | | 158.55 | 167.11 | 154.01 | 154.25 | 163.32 | 167.45 | 149.39 |

The first run has the registered RAM word and the lane init change, the
final run all three changes (only comments and alignment changed since).
Seed 1 of the final run meets every clock, its crossings and hold (least
clk_core hold slack 0.037 ns), and reaches 78.83 MHz on clk_core. No other
seed reaches 78.75 MHz, and seeds 3 and 4 fail a fast clock.

Worst paths of the first run: seed 1 the new early address (byte count and
next header position into the RAM address, 12.72 ns), seed 3 the same with
6.15 ns on one net, seed 2 port 2's self-test generator into the crossbar
edge (`selftest_port.sv`, 14.11 ns), seed 4 lane 2's `active` into port 0's
deskew. Worst paths of the final run:

| Seed | Clock | Path | ns |
|---|---|---|---:|
| 1 | clk_core | `pll_locked_sync` and the supervisor reload into `trace_pop` (`regfile.sv`) | 12.69 |
| 3 | clk_core | port 2 `link_rx` decode stage `word` into the frame state | 12.80 |
| 4 | clk_core | port 0 `link_rx` decode stage `word` into `frame_boundary` | 12.90 |
| 3 | clk_rx[0] | lane 0 `word_k` through `word_init` into `init_type` (`lane_rx_fabric.sv`) | 6.71 |
| 4 | clk_rx[2] | lane 11 sync state into the error counter block (`lane_rx_fabric.sv`) | 6.69 |
| 4 | clk_tx | lane 4 transmit queue RAM into the encoder pipeline (`lane_tx_fabric.sv`) | 6.76 |

None of the paths changed here is worst on any seed of the final run.

## Checks

The link and link_rx_smoke benches pass. Two simulation checks were added to
`link_rx_vc.sv`: every word taken from `read_data` equals the memory word at
the address of the unregistered design, and the registered next header
position equals the one computed from the head word. With the address
taken at a grant set back to `pointer_next`, the link_rx_smoke run fails on
the first:

    %Error: link_rx_vc.sv:238: Assertion failed in link_rx_smoke_tb.dut.vc[0].buffer:
    link_rx_vc: read word 7000107a4 differs from word 700020ea7 at 2

A check in `link_rx.sv` compares the registered `stream_end` with the byte
count. `lane_init` was compared with the module of ce548f9 in a random
Icarus run outside the repository (2.4 million cycles, INIT_TIMEOUT 0, 1, 3,
150, 2,000 and 65,535 held, 6,772 failed attempts): no output differed. With
the end of WAIT compared one count late the same run reports 26,731
mismatches. The error window change was checked by phy_smoke only.

Top-level runs on the final RTL with the testbench of ce548f9:

| Scenario | Result |
|---|---|
| `smoke` | pass |
| `standard` | pass; 4 lanes out 1.783 to 1.820 (permutation), 1.645 to 1.817 (uniform); 3 lanes 1.306 to 1.367 (permutation), 1.263 to 1.365 Gb/s (uniform) |
| `rate64` | pass; 4 lanes out 1.663 to 1.713, 3 lanes 1.276 to 1.292 Gb/s, both patterns |
| `rate64_vc1` | permutation passes, out 1.713 to 1.715 (4 lanes) and 1.288 Gb/s (3 lanes); uniform on 4 lanes fails, out 1.554, 1.651, 1.712 Gb/s |

The four-lane figures of `standard` equal those of the README, and so do
those of `rate64` except one output at 1.713 against at most 1.708. The lowest
three-lane figure is 1.263 against 1.273 there, and the four-lane
permutation of `rate64_vc1` is 1.713 against 1.715, both from another
testbench commit. The design before the change was not run on this
testbench, so an unchanged rate is not shown.

`tests/unit/run_all.sh` gives 15 passed and 2 failed. link_tx_smoke fails: the planted fault
`clear_keeps_words` (`link_tx.sv`, no restore at a clear during a frame) is
no longer caught, because seed 1 of the back-to-back bench now gives the
same counts with and without it. The bench passes clean on seeds 1 to 3. The
cause was not found. regs_smoke fails on a planted fault whose text is not
found in `supervisor.sv`, which is not changed here.

## Not checked

Seed 2 of the final run, the crossings and hold of seeds 3 and 4, any seed
routed with rip-up under the limit that `syn/pnr.sh` means to apply, and
`lane_rx_fabric` out of context.
