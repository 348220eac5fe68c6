# Broadcast RTL: size, out-of-context timing and unit benches

Broadcast (version 2.0) was built into the link layer, the crossbar, the
register file and the top level after the message and pipeline models had
gained it (`runs/2026-12-24-bc-model`). The RTL is that of 99ad9d7. This
record gives the size of each limited unit against version 1.0, the
out-of-context timing of both, the whole-design synthesis and the unit
benches. The full-size place and route of the seeds is in its own section
below.

## Size against version 1.0

`make growth` (`syn/growth.sh`, `scripts/growth.py`) synthesizes each unit
alone with `synth_ecp5 -nowidelut`, at e09e391 and now, and counts
LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4.

    link_layer  1.0  LUT4   5638  CCU2C  1042  DPR16X4   14  size   7778  block RAM 28
    link_layer  now  LUT4   5961  CCU2C  1063  DPR16X4   52  size   8295  block RAM 28
    link_layer  growth +6.6% against a limit of +10% (8555), block RAM +0: met
    crossbar    1.0  LUT4   4982  CCU2C   596  DPR16X4  128  size   6686  block RAM 0
    crossbar    now  LUT4   5358  CCU2C   636  DPR16X4  128  size   7142  block RAM 0
    crossbar    growth +6.8% against a limit of +10% (7354), block RAM +0: met

Of the 38 new DPR16X4 of the link layer, the transmit and receive BC queues
take 18 each and the frame table's BC flag 2. The crossbar's broadcast path
is mostly flip-flops (3,752 against 2,810), which the measure leaves out.
The check fails on a unit one LUT over the limit, on an extra block RAM and
on a missing report (`tests/cases/growth`, run by the flow suite).

## Out of context, 100 MHz

| Unit | Seed | Fmax | Version 1.0 |
|---|---|---|---|
| link_layer | 1 | 107.27 MHz | 104.0 MHz (seed 1, earlier record) |
| crossbar | 1 | 123.27 MHz | 126.42 MHz |
| crossbar | 2 | 119.26 MHz | 125.13 MHz |

The link layer's worst path is now in the receiver, from the decoded word
register through the frame decision to the credit grant registers. A first
draft reached 118.26 MHz; the fixes that followed (no message counted lost
in the cycle a disconnection starts, a BC start needing more queued messages
than the frame in progress holds) cost the difference. The crossbar's worst
path stays in the data arbiter's pick.

## Whole design

`make synth` on the RTL of 99ad9d7:

    LUT4 47538, CCU2C 6615 (about 60768 LUT4 with carry), FF 36453, LUT RAM 419, block RAM 99

Version 1.0 had 45,506 LUT4, 6,437 CCU2C, 34,014 FF and 99 block RAMs. The
rest of the growth is the register file (the send, last-message and counter
registers) and the wider trace.

## Unit benches

| Suite | Result |
|---|---|
| `bc_xbar` (crossbar, written from the specification) | 10 of 10 runs pass: flood from every arbiter start, stall and lane drops, non-targets, room, quiesce |
| `bc_link` (two link layers, written from the specification) | see below |
| `link`, `link_rx_smoke`, `link_tx_smoke`, `link_smoke` | pass, broadcast ports tied off |
| `xbar`, `xbar_smoke`, `regs`, `regs_smoke` | pass |

`bc_link` was written against the port table while the RTL was being
written, and its first run against the RTL found two faults of its own: it
checked a taken message one cycle late, after the link layer had shown the
next one, and its corruption of the EDF of a BC frame looked at the frame
state after its monitor had already closed the frame. Both were fixed in the
bench. Before the broadcast RTL existed it was seen to fail every case with
a named check against a link layer without broadcast. On a copy of the RTL
with the two data words of a first-time BC frame swapped in `link_tx`
(`bc_head_word`), its deliver case failed on both seeds with order errors
such as

    ERROR order cycle 214: end 1 got channel 20 data 013779b100000000, expected message 1 of end 0

and the run was stopped after that case.

The crossbar's own self-check (`tests/unit/xbar_bc_self`, written with the
RTL) caught six planted faults; it is not in the suite list.

## Place and route of the whole image

`make seeds` was started on the RTL of 99ad9d7 beside CI, with the
committed flow and pins. Packing reported

    TRELLIS_COMB:   68994/  83640    82%
    TRELLIS_FF:     36453/  83640    43%
    TRELLIS_RAMW:     419/  10455     4%
    DP16KD:            99/    208    47%

against 65,768 slice LUTs for version 1.0. The static placer's analytic
phase ended after 574 iterations on seed 2 (557 for version 1.0), at the
same overlap as before

    Info: overlap: COMB=10.0%, FF=2.2%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 64597 cells...

but after 57 minutes every seed was still in the strict legalisation, a
step that version 1.0 finished in minutes. The runs were stopped unfinished
when the work landed, so no timing figure exists for the broadcast image,
and closure on the same pins is not shown. The cause was not found. The
floorplan keeps each link layer in its bank's half of the die, and those
regions now hold larger link layers, which is the first thing to check.

## Not run or not built

The top-level testbench and the partner model know nothing of broadcast
yet, so every top-level scenario runs with broadcast disabled. The
top-level cases of review findings BR-1 to BR-5, the latency measurement
against the derived bounds and the rates with a background of messages are
not built. The register bench does not yet exercise the broadcast
registers.
