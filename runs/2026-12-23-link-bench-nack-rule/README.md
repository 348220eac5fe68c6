# Link bench on the outstanding NACK rule of e706041

The receiver mirror of the link bench (`RxMonitor`) kept a NACK outstanding
until a commit, so it called the new receiver's second NACK for a corrupted
resend of frame E a duplicate. On e706041 `corrupt` and `storm` failed
`dup_nack`, and `reported_timer` failed because its retry timer no longer
expired.

## Change

The mirror now holds a NACK from its departure until a later SDF numbered E
starts a frame or frame E is committed. A marked NACK needs a report and
changes nothing. An unmarked NACK, merged ones included, is outstanding. The
bench sees NACKs only when they leave, not when the receiver asks for them.
Where an SDF numbered E or a commit falls between the fault and the NACK's
departure, the mirror therefore takes the NACK as perhaps outstanding. It
does the same for an SDF numbered E inside a discarded or duplicate frame.
A NACK that is perhaps outstanding neither forbids nor requires a later NACK.
A new check, `nack_due`, requires NACK(E) within 8 line slots of a fault
that the mirror knows came with none outstanding, and of a map switch. The
worst measured figure is 5 slots, in `corrupt`, `loss` and `storm` over
seeds 1 to 12. The channel can now flip a data bit without an error flag,
and lose the next EDF, EDF_ABORT or SDF (numbered n). It records when the
word that shows the fault reaches the far end.

`reported_timer` is replaced by `reported_resend_hit`, with the same fault
sequence and the report both before and after SDF E reaches B. Six cases
each isolate one rule. B's first NACK after the word that shows the fault
must be one unmarked NACK(E) within 8 cycles (`resend_nack`). A's first SDF
once that NACK has reached it must be E (`obey`). Frame E must be committed
with no retry timeout (`timer`) within 159 cycles of the fault
(`resend_bound`). The 159 cycles are 8 for the NACK, 2 x 30 of line, 6 of
abort grace, and 85 for EDF_ABORT, one ACK or FCT, SDF, 64 data words and
EDF at 4 of 5 line slots. The worst measured figure is 157 cycles, in
`marked_merged`. `held` allows no unmarked NACK between the one that made a
NACK outstanding and the next SDF E, and `merge` requires the report and a
fault to leave as one unmarked NACK.

## Results

`bash tests/unit/link/run.sh` on HEAD passed 36 cases and 46 planted
faults, the six new ones included: `nacklate`, `resendnack`, `obey` (B's
NACK lost on the line after it left), `resendbound`, `heldnack` and `merge`.
`nack` was inconclusive on e706041 before the change and is caught now. On
the earlier receiver (rtl/link/link_rx.sv of cdc030e, restored in place for
the run and then checked out from HEAD again), 41 planted faults were
caught. Four were inconclusive, because their cases already fail there
without the break, and `obey` was not caught, because that receiver sends
no NACK to lose.

| Case | Rule | HEAD | Earlier receiver |
|---|---|---|---|
| `reported_resend_hit` | NR-8 sequence, report before and after SDF E | pass, 6 of 6 NACKs in 6 cycles, commit in 156 | fail: resend_nack, nack_due, timer, resend_bound (6 each) |
| `sdf_ends_nack` | SDF E ends the NACK (word, CRC, lost EDF) | pass, 6 of 6 | fail: resend_nack, nack_due, timer, resend_bound (6 each) |
| `ahead_held` | frames after E do not end it | pass, 8 hits with no NACK | fail on its resend part: resend_nack, timer (2 each) |
| `duplicate_held` | duplicates do not end it | pass | fail on its resend part: resend_nack, timer (2 each) |
| `sdf_inside_held` | an SDF E that is a framing error does not | pass | fail on its restart part: resend_nack, timer (4 each) |
| `marked_alone` | a marked NACK alone makes nothing outstanding | pass, 8 of 8 | fail: resend_nack, nack_due, timer, resend_bound (9 each) |
| `marked_merged` | a merged NACK leaves unmarked and is outstanding | pass, 4 of 4 | fail: merge (2), nack_due (4), resend_nack, timer (2 each) |
| `corrupt`, `storm` | random faults | pass | fail: nack_due (1 and 19) |

Lines from the earlier receiver:

    error [resend_nack] cycle 6296: round 0, report before SDF E: B sent 0 NACKs in the 8 cycles after the fault reached it at cycle 6287 (E = 70), expected one unmarked NACK(70)
    error [timer] cycle 8694: round 0, report before SDF E: A's retry timer expired before frame 70 was committed
    error [resend_bound] cycle 8694: round 0, report before SDF E: frame 70 committed at B 2406 cycles after the fault, bound 159
    error [nack_due] cycle 33120: B receiver no NACK(128) in the 8 line slots after the fault at cycle 33110 with none outstanding

The boundary parts of `ahead_held`, `duplicate_held`, `sdf_inside_held` and
the second half of `marked_merged` pass on the earlier receiver, since that
rule holds there too. They were seen to fail on scratch copies of link_rx
with one edit each (not committed):

| Edit to the NACK outstanding flag | Cases that fail |
|---|---|
| never set | every case above, `reported`, `mark_sent` (dup_nack, held) |
| cleared by any SDF | `ahead_held`, `duplicate_held`, `marked_alone`, `sdf_ends_nack`, `sdf_inside_held`, `reported`, `storm` (held, dup_nack) |
| cleared by a duplicate's SDF | `duplicate_held` (held, dup_nack) |
| cleared by an SDF E that makes the NACK | `sdf_inside_held` (held, dup_nack) |
| set by the report | `reported_resend_hit` (late report only), `marked_alone`, `marked_merged` (resend_nack, merge) |
| never cleared by an SDF E | every new case, `corrupt`, `storm` (nack_due, resend_nack) |
| cleared by the report | `mark_sent`, `marked_alone`, `marked_merged` (held, dup_nack) |

The partner model's unit test gained 17 outstanding-NACK checks, fed word
by word. `bash tests/unit/partner/run.sh` met every expectation. Built
against tb/partner/link.cpp of cdc030e, the same test failed five of them:
SDF E ending the NACK, the SDF E inside frame E, both marked-alone checks,
and the bad frame while the repeat waits. Each of the other twelve failed on
a scratch copy of the model with one edit (a NACK never outstanding, ended
by any SDF, by its own SDF or by the report, no NACK requested, every repeat
marked or none, no commit).

## Not checked

The bench cannot see the cycle in which the receiver asks for a NACK. The
rule that an SDF numbered E in that same cycle does not end it is therefore
not checked, and the mirror is lenient in the window between a fault and its
NACK's departure. The top-level scenarios of NR-6 and NR-8 were not rerun.
