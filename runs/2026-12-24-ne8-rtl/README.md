# NACK-again rule and 10-tap training: size, timing and unit benches

The receiver now sends NACK(E) again at an erroneous word that arrives
while a NACK is outstanding (review row NE-8), as the message model checked
it (`runs/2026-12-24-ne8-model`). The RTL is that of 30cf0ac. `link_rx`
requests the repeat, unmarked, unless a hold-off runs. `link_tx` registers
`nack_sent` in the cycle after it selects an unmarked NACK, which loads the
hold-off counter in `link_rx` with 48 clk_core cycles. No repeat is made
while an unmarked request waits for the select either. A marked NACK still
waiting merges with the repeat and loses its mark through the merge that
`link_tx` already had. The specification derives the shortest round trip
as 743 ns, 56 cycles from the load (Link layer, NACK hold-off), so the
hold-off ends 8 cycles early.

Lane training now needs a run of at least 10 error-free taps
(`lane_rx_fabric`, the bounded and edge run checks), the shortest run that
leaves a positive capture margin in the budget. It was 8.

## Size against version 1.0

`make growth` on the RTL of 30cf0ac:

    link_layer  1.0  LUT4   5638  CCU2C  1042  DPR16X4   14  size   7778  block RAM 28
    link_layer  now  LUT4   6011  CCU2C  1066  DPR16X4   52  size   8351  block RAM 28
    link_layer  growth +7.4% against a limit of +10% (8555), block RAM +0: met
    crossbar    1.0  LUT4   4982  CCU2C   596  DPR16X4  128  size   6686  block RAM 0
    crossbar    now  LUT4   5358  CCU2C   636  DPR16X4  128  size   7142  block RAM 0
    crossbar    growth +6.8% against a limit of +10% (7354), block RAM +0: met

| Unit | 99ad9d7 | Now | Limit |
|---|---|---|---|
| link_layer | 8,295 | 8,351 | 8,555 |
| crossbar | 7,142 | 7,142 | 7,354 |

The rule costs 56 of the 260 that remained under the link layer's limit
(50 LUT4 and 3 CCU2C). 204 are left.

## Out of context, 100 MHz

`syn/ooc/link/run.sh link_layer` with seeds 1 and 2, as `make ooc` runs it,
on the sources of 30cf0ac before one comment in `link_rx` was reworded.
The baseline for seed 2 was run on the sources of 0111a20, whose RTL is
that of 99ad9d7, with the same commands.

| Unit | Seed | 99ad9d7 | Now |
|---|---|---|---|
| link_layer | 1 | 107.27 MHz | 119.10 MHz |
| link_layer | 2 | 111.73 MHz | 110.89 MHz |

    Info: Max frequency for clock 'clk': 119.10 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock 'clk': 110.89 MHz (PASS at 100.00 MHz)

The spread between seeds is larger than the change. The worst path of
seed 1 now runs in the transmitter, from the retry timer's expiry through
the select stage, 8.40 ns with 6.20 ns of routing. Block RAMs stay at 28
(4 of width 9, 16 of width 18, 8 of width 36).

## Unit benches

| Suite | Result |
|---|---|
| `link_rx_smoke` | pass, 38 steps, every bad input and planted fault caught |
| `link_smoke` | pass |
| `link_tx_smoke` | pass, every bad input and the 24 planted faults caught |
| `bc_link` | 10 of 10 runs pass |
| `phy_smoke` | pass, every planted fault caught |
| `make lint` | clean |

The suites ran side by side on a machine shared with other work (load 20
to 40 on 15 cores), `link_tx_smoke` for 28 minutes. `link_rx_smoke` ran on
30cf0ac itself, the others on its sources before the comment above.

Four benches had to follow the change. The link_rx smoke bench and the
marked-NACK receiver bench connect `link_rx` by name, so each gained a
`nack_sent` signal: the smoke bench sends an unmarked NACK one cycle after
its request, as `link_tx` does, and the marked-NACK bench, which has no
transmit half, ties it low. The planted fault `sdf_never_ends` of the
link_rx smoke bench (an SDF numbered E never ends the outstanding NACK) was
caught by the bad resend after a map switch. The new rule answers that
erroneous word anyway, 60 cycles after the switch NACK, so the fault is now
caught by the framing error of the step "SDF inside a frame after SDF E",
which the rule does not cover. The training bench's own model of the choice
now needs 10 taps, and the planted fault `training_edge_run_first` follows
the rewritten line.

## Top level

The top-level testbench was built on 30cf0ac and six scenarios ran side by
side (`tb/top/run.sh smoke burst255 crc_errors bit_errors
mirror_bit_errors lanekill`, 1,445 s): `top: all scenarios passed`.

| Scenario | Result on 30cf0ac | Before (`runs/2026-12-23-nr-rules-top`) |
|---|---|---|
| `burst255` | pass; the router sent 17 NACKs and counted 17 sequence errors, the partner resent 18 frames and its retry timer never expired | pass; 1 NACK, 25 sequence errors, one retry timeout resending 26 frames |
| `crc_errors` | pass; NACKS_SENT up by exactly 12 per port, no retry timeout | pass |
| `bit_errors`, `mirror_bit_errors` | pass; lost first change ALIGN resumes 3.37 and 3.72 us, 3.69 and 4.08 us | pass |
| `lanekill` | pass; resume 2.24 to 4.36 us, no retry timeout | pass |
| `smoke` | pass | pass |

    PASS burst255_events: port 0 over 1467.6 us: ... NACKs 17/17 sent 0/0 received, CRC 1/0, sequence 17, retry timeouts 0, ...
    events burst255: partner 0: nacks_sent 0 nacks_received 17 frames_resent 18 retry_timeouts 0 ...

The counters do not tell repeats from NACKs that the first rule makes after
an SDF E ends the outstanding one, so how many of the 17 are repeats is not
known. `crc_errors` requires one NACK per corrupted word, and no repeat
appeared there.

## Checks made outside the tree

Two scratch benches, not committed, were used as self-checks. A copy of the
link_rx smoke bench with four more steps (switch NACK outstanding, an
erroneous SDF E after the hold-off, a second one within it, the resend
committed and an erroneous word with nothing outstanding) passed on the
RTL and failed on three planted faults, each at the step meant to catch it:
no repeat (`again: hit SDF E after the hold-off: nack requests: got 0,
expected 1`), a hold-off of 0 (`again: second hit within the hold-off: nack
requests: got 2, expected 1`) and a hold-off of 62 (`again: hit SDF E after
the hold-off: nack requests: got 0, expected 1`). A copy of the training
bench with a bounded run of 9 taps and one of 10 passed on the RTL and
failed with the old threshold of 8 (`FAIL training: nine taps: result 1,
expected 0`).

A copy of the PHY bench was changed to send single words into empty lane
FIFOs, 13 to 23 core cycles apart, and to time each from its lane FIFO
write to the receiving PHY's output. Over 320 words it measured 237.8 ns at
least and 291.2 ns at most, with 0.65 ns of harness. The derivation gives
211.7 ns for that stretch (steps 2, 3 and the first 8 clk_rx cycles of step
5), below every measured word. The bench's clocks come from one source, so
it samples only some phases of the crossings.

## Not run or open

- Of the top-level scenarios only the six below ran, each once on one
  seed. The link_rx case of the rule and the verdict of `burst255` on
  retry timeouts are written from the specification elsewhere and have not
  run here.
- `syn/ooc/link_rx/run.sh` fails to elaborate: its wrapper
  `link_rx_top` has none of the broadcast ports that `link_rx` gained in
  version 2.0, so `make ooc` fails on that unit since 99ad9d7. The wrapper
  gained `nack_sent` here but was not repaired otherwise.
- The README's known issue 4 still describes NE-8 as not built.
- The hold-off rests on the derived bound. No test places a hit between 48
  and 56 cycles after a NACK against a partner reacting at its fastest.
- Whole-design synthesis and place and route were not run for this record.
