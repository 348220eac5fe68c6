# Double faults of the lane-loss protocol: NR-4, NR-5, NR-6 and NR-8

## Why

Review rows NR-4, NR-5, NR-6 and NR-8 of the design review are lane losses
with a second fault in the recovery. None had a top-level case. NR-6 had
been seen once by chance in `mirror_burst255`, and NR-8 only in the link
bench case `reported_timer`.

## The change

38f89bd gives the partner three faults aimed at one step each: every ALIGN
of the next answer round flipped (`flip_report_align`), the EDF of the
partner's whole resend of the router's E sent with an invalid symbol
(`corrupt_resend`), and the EDF of the router's whole resend of the
partner's E taken as erroneous while the partner's NACK is outstanding
(`rx_corrupt_resend`). c409838 adds the four scenarios and
`neg_double_faults` (`tb/top/double_faults.svh`).

## The run

`TB_JOBS=6 tb/top/run.sh` with the five new scenarios and `bit_errors`,
`mirror_bit_errors`, `lanekill`, `mirror_burst255` and `smoke`, testbench
of c409838, design of 9700e8e:

    == FAIL answer_round_lost (exit 1, 334 s wall)
    == PASS change_aligns_lost (357 s wall)
    == FAIL resend_corrupted (exit 1, 351 s wall)
    == FAIL resend_corrupted_marked (exit 1, 355 s wall)
    == PASS neg_double_faults, negative: ... failed as planted (396 s wall)
    == PASS bit_errors (300 s wall)
    == PASS mirror_bit_errors (244 s wall)
    == PASS lanekill (448 s wall)
    == PASS mirror_burst255 (240 s wall)
    == PASS smoke (386 s wall)

Every check that shows the second fault met its step passes. The three
failures are resume checks against 5 us:

    PASS answer_round_lost_periodic_report: ... the partner's first report strobed at 1791.447 us, 68.51 us (1028 rows) after the answer round ...; partner rounds in between: 1 periodic, 0 repeats; the router repeated its change round 65 times
    FAIL answer_round_lost_into_router: first good frame committed in the router 34.36 us after the declaration
    PASS resend_corrupted_kill_corrupted: 1 resends of frame 197 hit by the partner, ...; router's CRC error at 1725.153 us with its NACK outstanding; ... unmarked NACKs sent after the error 0
    PASS resend_corrupted_marked_kill_marked_ack: marked NACK(238) reached the router at 1723.753 us, 0.61 us after the SDF of the copy hit, and was taken as an ACK
    PASS resend_corrupted_marked_kill_retry_timer: router's retry timer expired at 1754.980 us, ... 32.01 us after it last reloaded (period 32 us)

| Case | Row | Derived | From the router | Into the router |
|---|---|---|---|---|
| answer round lost, partner declares | NR-4 | report up to 68 us | 2.96 us | 34.36 us |
| first ALIGN lost at both ends, router declares | NR-5 | 5.6 and 5.41 us | 3.97 us | 4.03 us |
| first ALIGN lost at both ends, partner declares | NR-5 | 5.41 and 5.6 us | 3.76 us | 3.49 us |
| partner's resend of E hit, router declares | NR-6 | 32 us | 2.37 us | 34.85 us |
| partner's resend of E hit, partner declares | NR-6 | 32 us | 2.62 us | 33.37 us |
| router's resend of E hit, router declares | NR-8 | 33.1 us | 34.30 us | 2.96 us |
| router's resend of E hit, partner declares | NR-8 | 33.1 us | 32.82 us | 2.43 us |

In NR-8 the partner committed frame E 32.73 and 31.26 us after the marked
NACK reached the router, near the 33.1 us of the link bench, which counts
from the strobe.

## Cause of the misses

NR-6 and NR-8 wait for the retry timer as the specification's Transmitter
and retry section says. In `answer_round_lost` the erased answer round
reached the router as a row of erroneous words inside the partner's resend
of E, while the router's switch NACK was outstanding. That is the case of
NR-6, and the router's own repeated NACK, which waits for the lost report,
came only at 69 us. With 16 symbols of skew on lane 3 (an earlier build of
the same scenario) the row fell outside frame E and the router resumed in
2.43 us, so the resume of NR-4 depends on where the row falls.

## Attempts that did not hold

The first build aimed NR-6 at a switch NACK and a report merged into one
unmarked NACK, so that no repeat was in play. That needs a receiver that
switches before its own change round leaves. It never did, with or without
16 symbols of skew on lane 3, because the cut lane carries INIT1 in the
change row and the receiver waits for its own lane to leave ACTIVE. The
check failed both times, and NR-6 is now run with the router as the
receiver. A second build hit the resends before or after the report at the
receiving end. The hit before the report never landed, because the report
left before the resend arrived. In the same build the partner's EDF went
out unharmed once, because no byte of it had a 6b block that an invalid
block could replace. The partner now falls back to one flipped bit that its
decoder flags.

## Not checked

Each case runs once, on one seed and one lane. The retry timer of the
partner is the model's own. A lost marked NACK, two lane losses before a
report and the stale-frame case in which a marked NACK is obeyed are not
run.

## Again on the design of ff52c63

The five scenarios were run again on 56cd517, the merge of this testbench
onto the design of ff52c63 (crossbar turn of n cycles), seven side by side
with `tx_phase` and `neg_tx_phase`. Every figure above repeated to the
hundredth of a microsecond: `change_aligns_lost` passes, `answer_round_lost`
fails at 34.36 us into the router, `resend_corrupted` at 34.85 and 33.37 us
into the router, `resend_corrupted_marked` at 34.30 and 32.82 us from it, and
`neg_double_faults` fails exactly its eleven planted checks (278 to 340 s
wall each).

    FAIL answer_round_lost_into_router: first good frame committed in the router 34.36 us after the declaration (derived as a lane kill, 4.34 us, required within 5 us)
    FAIL resend_corrupted_kill_into_router: first good frame committed in the router 34.85 us after the declaration (derived 32 us, the retry timer, required within 5 us)
    FAIL resend_corrupted_marked_rx_kill_from_router: first good frame committed at the partner 32.82 us after the declaration (derived 33.1 us after the report in the link bench, required within 5 us)
