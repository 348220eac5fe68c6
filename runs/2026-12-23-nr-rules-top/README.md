# Double faults under the receiver rules of e706041

## Why

e706041 changed the receiver of the router and of the partner model: a NACK
stops being outstanding when a later SDF numbered E starts a frame, and a
marked NACK sent alone is never outstanding. The steps checked by
`resend_corrupted` (NR-6) and `resend_corrupted_marked` (NR-8) asserted the
earlier rule, in which frame E waited for a retry timer.

## The change

The two scenarios now check the steps that the specification (Link layer,
Receiver, and Transmitter and retry) gives. The fault must land on the resend
of E after the switch, and the SDF of that copy must find the switch NACK
still outstanding. After the corrupted copy the receiver sends an unmarked
NACK(E), the transmitter resends frame E on it, frame E is committed with no
retry timeout at either end, and both resumes are judged against 5 us.
At the router the NACK state is read where the receiver takes the SDF
numbered E and where it flags the error. At the partner, whose state the
testbench cannot read, the copy hit must be the first SDF numbered E since
the router's change round. `neg_double_faults` gains `neg_resend_rule`, the
NR-6 case with `sdf_expected` of the router's receiver held low, and fails
exactly its fifteen planted checks.

## The run

`tb/top/build.sh`, then `TB_JOBS=6 tb/top/run.sh` with the five double-fault
scenarios and 15 regression scenarios, design of e706041. 18 of 20 pass.

    == FAIL resend_corrupted (exit 1, 575 s wall)
    == PASS neg_double_faults, negative: ... failed as planted (703 s wall)
    == FAIL resend_corrupted_marked (exit 1, 530 s wall)
    == PASS answer_round_lost (528 s wall)
    == PASS change_aligns_lost (553 s wall)

| Case | Row | Before: from / into the router (us) | After: from / into the router (us) | Result |
|---|---|---|---|---|
| answer round lost, partner declares | NR-4 | 2.96 / 34.36 | 2.96 / 3.31 | pass |
| first ALIGN lost at both ends, router declares | NR-5 | 3.97 / 4.03 | 3.97 / 4.03 | pass |
| first ALIGN lost at both ends, partner declares | NR-5 | 3.76 / 3.49 | 3.76 / 3.49 | pass |
| partner's resend of E hit, router declares | NR-6 | 2.37 / 34.85 | 2.37 / 5.31 | fail, into the router |
| partner's resend of E hit, partner declares | NR-6 | 2.62 / 33.37 | 2.29 / 4.77 | fail, fault not on the case |
| router's resend of E hit, router declares | NR-8 | 34.30 / 2.96 | 2.37 / 2.96 | fail, fault never lands |
| router's resend of E hit, partner declares | NR-8 | 32.82 / 2.43 | 2.36 / 2.43 | fail, fault never lands |

The before figures are those of the README (release run of 85c69c2 and
56cd517). No retry timer expired at either end in any of the seven cases. In
`answer_round_lost` the erased row still falls inside the partner's resend of
E, and the router now answers it with NACK(197) 1.04 us after the
declaration instead of waiting for the partner's retry timer.

## Cause of the misses

NR-6, router declares. Every step met its check, and the resume is long
because frame 197 went over three lanes whole, twice:

    PASS resend_corrupted_kill_corrupted: ... its SDF at the router at 1723.620 us as frame 197 with its NACK outstanding, 0 earlier SDFs ...; router's CRC error at 1725.140 us, 1.52 us after that SDF
    PASS resend_corrupted_kill_nack: router's CRC error at 1725.140 us with no NACK outstanding; first unmarked NACK after it NACK(197) at 1725.207 us, 0.067 us after the error
    PASS resend_corrupted_kill_resend: partner's first resend after the NACK started at 1725.740 us; SDF of frame 197 at the router at 1726.020 us, 0.81 us after the NACK; frame 197 committed in the router at 1727.487 us; retry timeouts before it: 0 in the router, none at the partner
    FAIL resend_corrupted_kill_into_router: first good frame committed in the router 5.31 us after the declaration (required within 5 us)

| Step, from the declaration at 1722.180 us | Time (us) |
|---|---|
| partner's receive switch, its resend of 197 starts | 0.44, 0.49 |
| router's receive switch, its switch NACK(197) leaves | 0.53, 0.64 |
| partner restarts the resend on that NACK | 1.16 |
| SDF 197 at the router, ending the switch NACK | 1.44 |
| EDF hit, CRC error at the router | 2.96 |
| unmarked NACK(197) leaves the router | 3.03 |
| SDF 197 of the next resend at the router | 3.84 |
| frame 197 committed in the router | 5.31 |

Each copy took about 1.5 us from SDF to EDF, which on three lanes is a
frame of 64 data words. The first copy started 0.67 us after the partner's
own resend, which the router's switch NACK restarted as the specification
requires of every unmarked NACK.

NR-6, partner declares. The recovery steps pass (NACK 0.067 us after the
CRC error at 1786.753 us, the resent SDF 0.80 us after the NACK, commit
4.77 us after the declaration), but the copy hit was not the case. The
router sent NACK(235) at 0.013 us, on the errors of the dying lane, and its
switch NACK at 0.160 us. The partner obeyed both, so the SDF of its first
copy reached the router at 1785.167 us, ended the switch NACK, and that copy
was aborted. The corrupted copy's SDF at 1785.287 us found no NACK
outstanding:

    FAIL resend_corrupted_rx_kill_corrupted: ... its SDF at the router at 1785.287 us as frame 235 with no NACK outstanding, 1 earlier SDFs of frame E since the switch (the first at 1785.167 us) ...

NR-8, both directions. The partner's `rx_corrupt_resend` hits the EDF of
a frame in progress only while the partner's `nack_outstanding` is set. The
partner's receiver clears it at the SDF numbered E, and inside frame E only
an SDF arriving inside a frame sets it again, so the hit never fires:

    FAIL resend_corrupted_marked_kill_corrupted: 0 copies of frame -1 hit at the partner, at never; ...

The partner follows the specification here. The fault model still carries
the earlier rule, and gating the hit on the NACK being outstanding when the
frame's SDF arrived would restore the case. The partner model was not
changed in this run.

## Regression

| Scenario | Result and figures |
|---|---|
| `smoke` | pass, no NACK in the window |
| `lanekill` | pass; resume 2.24 to 3.90 us from the router and 2.96 to 4.36 us into it; NACKs 12 and 14 sent and received, no retry timeout |
| `mirror_lanekill` | pass; resume 0.82 to 4.15 us from the router and 2.43 to 3.49 us into it |
| `bit_errors`, `mirror_bit_errors` | pass; lost first ALIGN 3.37 and 3.72 us, mirror 3.69 and 4.08 us |
| `crc_errors`, `neg_crc_errors` | pass; 12 NACKs per port, every corrupted frame resent, no retry timeout; the negative fails its four planted checks |
| `burst255`, `mirror_burst255` | pass; see below |
| `burst256`, `mirror_burst256` | pass; one burst and one lane exit each |
| `skew16` | pass; resume 2.97 and 3.44 us |
| `reset_lane` | pass; resume 2.65 and 2.97 us |
| `neg_lanekill`, `neg_mirror` | pass; exactly their planted checks fail |

Every resume figure that the README gives for these scenarios repeats. In `burst255` the
router sent one NACK and then counted 25 sequence errors, and the partner's
retry timer expired once and resent 26 frames. This fits a resend whose SDF
fell inside the 255-symbol burst, which waits for the timer under the
specification, but no watch records that step. In `mirror_burst255` the
partner sent 16 NACKs and the router resent 16 frames with no retry timeout.

## Not checked

Each case runs once, on one seed. The NR-8 steps after the fault have not
been seen to pass, because the fault never landed, and in `neg_resend` and
`neg_marked` the nack and resend checks fail only because no corrupted copy
is found. The NR-8 condition that no SDF numbered E left the router after its
change round assumes that a word taken after the change row starts reaches
the partner after that row. The planted force makes Verilator warn that
`sdf_expected` has two drivers. The scenarios run with the same figures as
a build without it. Not run: the other 26 top-level scenarios, the unit
suites, the netlist smoke and the release flow.

## Aim of rx_corrupt_resend

The partner hit the EDF of a frame numbered E only while its NACK was
outstanding at that EDF. Since the SDF numbered E ends that NACK, the hit
never landed and `resend_corrupted_marked` built no case. The partner now
records, at each SDF numbered E, whether a NACK was outstanding before it,
and hits the EDF of such a frame. Run again with that partner
(`resend_corrupted_marked`, `resend_corrupted`, `neg_double_faults`):

| Scenario, direction | Result | Resume from / into the router, us |
|---|---|---|
| `resend_corrupted_marked`, router declares first | case built and recovered: unmarked NACK(238) at the router 0.34 us after the hit and obeyed, the router's next SDF of 238 0.08 us later, no retry timeout | 4.24 / 2.97 (34.30 before) |
| `resend_corrupted_marked`, partner declares first | no copy hit: no SDF numbered E reached the partner with its NACK outstanding after its switch, so `_corrupted`, `_nack` and `_resend` fail | 2.89 / 2.43 |
| `resend_corrupted` | as above | 2.37 / 5.31 and 2.29 / 4.77 |
| `neg_double_faults` | exactly its 15 planted checks fail | |

In the partner-first direction of both NR-6 and NR-8 the case is not built,
because the copy of E that the receiver sees first after its switch carries
its SDF with no NACK outstanding, and a hit on it is the ordinary case of a
bad frame. Those checks stay in and fail.
