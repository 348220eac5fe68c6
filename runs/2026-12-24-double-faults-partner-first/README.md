# Double faults with the partner declaring first

## Why

In the release run of 259a0db (design of e706041) the `rx_kill` halves of
`resend_corrupted` (NR-6) and `resend_corrupted_marked` (NR-8) did not build
their case. In NR-6 the partner hit the second copy of frame 235 after the
router's switch, whose SDF found no NACK outstanding. In NR-8
`rx_corrupt_resend` never fired.

## Cause

A build with trace prints in a scratch copy (not committed) logged every
SDF, EDF, EDF_ABORT and NACK at both ends of port 0. With the partner
declaring first, the receiver of each case switches before the end that
resends. That end's resend of E at its own switch is then the copy whose
SDF finds the receiver's switch NACK outstanding and ends it. The switch
NACK, which leaves right behind the receiver's change round, reaches the
resending end a few rows after its switch and aborts that copy before its
EDF, so every later copy finds no NACK outstanding.

NR-6, router receiving (times in us):

| Time | Event |
|---|---|
| 1784.380 | router switches, switch NACK(235) outstanding, leaves at 1784.487 |
| 1784.817 | partner switches and resends from its base 235: SDF 235 at 1784.867, the last slot of the row |
| 1784.950 | router's switch NACK(235) reaches the partner, EDF_ABORT at 1785.000 |
| 1785.167 | that SDF reaches the router with the NACK outstanding and ends it |
| 1785.220 | the partner's answer round, the row after that SDF, reaches the router (report strobe) |
| 1785.273 | EDF_ABORT at the router, no data word in between |
| 1785.287 | SDF 235 of the next copy, no NACK outstanding |

The first copy has no word but its SDF that could be hit, and a hit on the
SDF is the case of review row NE-8. The case of NR-6 therefore does not arise
in this direction. The EDF of the next copy was hit, which the router
answered at once as an ordinary bad frame.

NR-8, partner receiving: the router's resend of the partner's E (22) at its
own switch left at 1784.540, reached the partner at 1785.017 with the
partner's switch NACK outstanding, and was aborted at 1785.273 when that
NACK reached the router, about 33 data words in. `rx_corrupt_resend` waits
for the EDF and so never fired.

The NR-8 check of the answer also took the first unmarked NACK at the router
after the fault. With the partner first, the partner's switch NACK leaves
before the fault and arrives after it, so that check would have passed on a
partner that never answered.

## Change

- Partner: `rx_corrupt_resend_data` takes the first data word of such a copy
  as erroneous, and `rx_nack_until_commit` holds the partner's receiver to
  the earlier rule for a negative case. The partner records how many NACK
  words it had sent at the hit.
- `resend_corrupted_marked`, partner first, aims with `rx_corrupt_resend_data`.
  The answer is found by its place among the partner's NACK words since its
  change round, which the router takes in order after its own switch. The
  router's NACK record now includes stale NACKs so that the order holds.
- `resend_corrupted`, partner first, keeps the EDF aim. Its corrupted check
  requires, in that direction, exactly one earlier SDF numbered E since the
  router's switch, found with the NACK outstanding and ended by an EDF_ABORT
  after no data word, and the copy hit found with none outstanding. It fails
  if that earlier copy ever carries a data word that could be hit.
- `neg_double_faults` gains `neg_resend_rule_rx` (the router held to the
  earlier rule, partner first) and `neg_marked_rule_rx` (the partner held to
  it), with six planted checks, twenty-one in all.
- Partner unit suite: link cases for the earlier rule and the EDF hit of a
  resend after a switch, each seen to fail on an edited copy of the model.

## The run

`tb/top/build.sh`, then `TB_JOBS=3 tb/top/run.sh resend_corrupted
resend_corrupted_marked neg_double_faults`, design of e706041, and
`tests/unit/partner/run.sh` (all expectations met).

    == FAIL resend_corrupted (exit 1, 582 s wall)
    == PASS resend_corrupted_marked (570 s wall)
    == PASS neg_double_faults, negative: ... failed as planted (761 s wall)

The one failing check is the known miss, unchanged:

    FAIL resend_corrupted_kill_into_router: first good frame committed in the router 5.31 us after the declaration (required within 5 us)
    PASS resend_corrupted_rx_kill_corrupted: ... its SDF at the router at 1785.287 us as frame 235 with no NACK outstanding, 1 earlier SDFs of frame E since the switch (the first at 1785.167 us with its NACK outstanding, then 0 data words and an EDF_ABORT) ...
    PASS resend_corrupted_marked_rx_kill_nack: the partner's answer, unmarked NACK(22) sent at 1785.073 us behind 1 NACK words since its change round, reached the router at 1785.353 us, 0.34 us after the fault, and was obeyed; ...
    FAIL neg_marked_rule_rx_nack: the partner's answer, marked NACK(245) sent at 2125.607 us ..., and was not obeyed; ...

The router-first halves give the same copies, times and figures as before.

## Before and after

| Case | Before: from / into the router (us) | After (us) | Result |
|---|---|---|---|
| NR-6, router first | 2.37 / 5.31 | 2.37 / 5.31 | into the router missed, as before |
| NR-6, partner first | 2.29 / 4.77, copy hit not the case | 2.29 / 4.77 | case does not arise; the next copy is answered at once |
| NR-8, router first | 4.24 / 2.97 | 4.24 / 2.97 | pass |
| NR-8, partner first | 2.89 / 2.43, no copy hit | 3.02 / 2.44 | pass, first copy hit in its first data word |
| NR-6, partner first, router on the earlier rule | not run | 2.76 / 32.16 | fails as planted, partner retry timeout |
| NR-8, partner first, partner on the earlier rule | not run | 2.22 / 2.43 | fails as planted, no answer to the hit |

## Not checked

Each case ran once, on one seed. That the partner's first copy of E carries
no data word in NR-6 depends on where its SDF falls in a row, so another load
could give it one, and the corrupted check would then fail until the aim
follows. The link bench was not run, because it does not use the partner
model. The other top-level scenarios, the netlist smoke and the release
flow were not run.
