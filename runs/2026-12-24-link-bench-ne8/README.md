# Link bench on the NACK-again rule

On the receiver of 30cf0ac, which sends NACK(E) again at an erroneous word
while a NACK is outstanding (review row NE-8), three checks of the link bench
failed. `ahead_held` expected its hits after a lost NACK to get no NACK and
frame E to wait for the retry timer (scenario, held, counter), `marked_alone`
expected the same after a marked NACK (held, counter), and the negative
`heldnack` was inconclusive because of the first.

## Change

The receiver mirror (`RxMonitor`) now applies the rule of the specification
(Link layer, Receiver and NACK hold-off). An erroneous word that arrives while
a NACK is outstanding requires NACK(E) within 8 line slots (`nack_due`) when it
comes at least 52 cycles after the last unmarked NACK left, and permits none
(`dup_nack`) up to 44 cycles after it. The hold-off is 48 cycles from the
select, and the bench sees the NACK leave and the word arrive a few stages
away from the select and the decode, so a repeat in between is allowed but
not required. A bad CRC-16, a lost EDF or SDF and any framing error still
make no repeat. A NACK that is only perhaps outstanding neither forbids nor
requires one.

| Case | Now checks |
|---|---|
| `ahead_held` | NACK(E) lost; an erroneous word in frame E within the hold-off, a bad CRC-16, a lost EDF and a lost SDF in the frames after E get no NACK; the next erroneous word gets one unmarked NACK(E) within 8 cycles and E is committed within 159 cycles with no retry timeout; in the last of 3 rounds that repeat is lost too, and E is resent after the retry timer (exactly 1 timeout) |
| `repeat_edge` (new) | NACK(E) lost, then an erroneous word 36 to 60 cycles after it left, in steps of 2: none answered up to 44, NACK(E) at once from 52, E resent without the retry timer |
| `marked_alone` | a marked NACK starts no hold-off: with a lost NACK outstanding, an erroneous word 31 cycles after the marked NACK gets NACK(E) again at once, no retry timeout |
| `marked_merged` | added: with a lost NACK outstanding, a repeat that meets the report at a line stalled for 24 cycles leaves as one unmarked NACK(E), and E is committed without the retry timer |

Two planted faults were added. `holdoff` takes the mirror's hold-off as 0, so
the words inside it require a repeat (`nack_due`). `holdlong` doubles it, so
the repeats after it are forbidden (`dup_nack`).

## Results

`bash tests/unit/link/run.sh` on the receiver of HEAD passed 37 cases and 48
planted faults (`heldnack` fails `ahead_held` with held, as it should).

| Case | Figures |
|---|---|
| `ahead_held` | 12 hits with no NACK (the erroneous one at most 34 cycles after the NACK), 3 repeats at most 6 cycles after the word, commit at most 156 cycles after it, 1 retry timeout |
| `repeat_edge` | held up to 44 cycles, repeated from 46 cycles, so the receiver's edge lies at 45 or 46 in the bench's terms |
| `marked_alone` | repeat 31 cycles after the marked NACK and 140 after the lost one, no retry timeout |
| `marked_merged` | 2 of 2 merged repeats unmarked, no retry timeout |
| `storm` | 6 erroneous words after a hold-off with a NACK outstanding, each answered within 5 line slots, and 17 within one |

Built against the receiver of 0111a20, before the rule, from a scratch copy
of rtl/ (`LINK_RTL`), the bench failed 8 checks: `storm` (nack_due, 6),
`ahead_held`, `repeat_edge`, `marked_alone` and `marked_merged` (resend_nack,
nack_due, timer, merge), with `holdoff` and `merge` inconclusive and
`holdlong` not caught, as expected where no repeat is ever sent.

    error [resend_nack] cycle 4541: round 0, erroneous word after the hold-off: B sent 0 NACKs in the 8 cycles after the fault reached it at cycle 4532 (E = 47), expected one unmarked NACK(47)
    error [nack_due] cycle 12172: B receiver no NACK(123) in the 8 line slots after the fault at cycle 12162, an erroneous word after the hold-off with a NACK outstanding
    error [merge] cycle 11588: repeat while the report waits, round 0: B sent 1 NACKs after the strobe, the first NACK(123) byte 2 3, expected one unmarked NACK(123)

Three scratch copies of the receiver of HEAD, with one edit each and not
committed, were run on 12 cases (`storm`, `corrupt`, `loss`, the six held
and marked cases, `sdf_ends_nack`, `switch` and `splice`):

| Edit to link_rx | Cases that fail |
|---|---|
| repeat at any fault, not only an erroneous word | 11 of 12, all but `loss` (dup_nack in each, held, resend_nack) |
| hold-off of 36 cycles | `storm`, `ahead_held`, `repeat_edge`, `sdf_inside_held` (dup_nack, held) |
| hold-off of 60 cycles | `storm`, `repeat_edge` (nack_due, resend_nack) |

## Open

The edge of the hold-off is checked to 4 cycles either side. Words that
arrive 45 to 51 cycles after an unmarked NACK left may or may not get a
repeat. No case of the link bench aims a hit at the SDF of the resend of E
itself, since its channel loses an aimed SDF rather than corrupting it, so
the case that the rule was made for is covered here through erroneous data
words and the random hits of `storm`.
