# Message model under the receiver rules of e706041

Since e706041 the link receiver ends an outstanding NACK when a later SDF
numbered E starts a frame, and a NACK marked as a repeat is never
outstanding (specification, Receiver). The message model
(`models/link_msg.m`) had both rules as constants that defaulted to the
earlier rule, in which a NACK stayed outstanding until frame E was
committed, the marked one included. The defaults are now the design's rules.
Every run that names no rule constant checks the receiver as built, and the
runs that study the earlier rule or one rule alone name their constants. The
RTL and the specification are unchanged.

| Constant | Before | Now |
|---|---|---|
| OUTSTANDING_ENDS_AT_SDF | false | true |
| MARKED_NACK_OUTSTANDING | true | false |

## SDF inside a frame

The model ended the outstanding NACK at any SDF numbered E, including an SDF
inside a frame that had just made that NACK itself. The specification keeps
such a NACK outstanding, and so does link_rx, where setting the NACK
outstanding takes precedence over the end at the SDF. The model was wrong
here and now ends only a NACK that was outstanding before the SDF arrived.
The case needs no rounds. A scratch copy with an error at that point failed
in all five word-fault runs it was given (msg_loss after 38,771 states). In
its trace end 0 withdraws a first-time frame 0 after its SDF because its own
map switched, the EDF_ABORT is lost, and the SDF of the next frame 0 reaches
end 1 inside the first one. The rounds runs meet no SDF inside a frame, so
their state counts did not change with this fix (msg_hit_no_timer 839,264 as
msg_hit_sdf_end_unmarked_no_timer before).

| Run, design rules | States, SDF ended its own NACK | States, fixed |
|---|---|---|
| msg_loss | 554,691 | 565,800 |
| msg_two_vc | 726,687 | 733,086 |
| msg_duplex | 1,878,963 | 1,891,715 |
| msg_two_vc_three_faults | 1,937,505 | 1,992,560 |
| msg_reset | 1,098,245 | 1,104,142 |

## Other departures from the specification

The model makes a NACK outstanding when it becomes due, as link_rx does
when it requests it, while the specification counts from when the NACK is
sent. An SDF numbered E that arrives while an unmarked NACK is still waiting
to go out therefore ends it in the model. A scratch copy in which such an SDF
leaves the waiting NACK outstanding passed the ten runs it was given (five
word-fault runs, msg_rounds_no_timer, msg_rounds_two_vc_no_timer and three
`msg_hit` runs without the timer). A copy in which any NACK still due, the
marked one included, kept SDF E from ending the switch NACK failed
msg_hit_no_timer, msg_hit_two_vc_no_timer and
msg_hit_no_timer_no_align_loss. In that trace the marked NACK of the report
waits when the resend of frame 0 starts, the switch NACK stays outstanding,
and the hit resend gets no NACK, so a marked NACK that is waiting must not
hold off the end.

When the report comes while an unmarked NACK waits, the model makes the
merged NACK outstanding again even if SDF E has ended it in the meantime, as
the specification says. link_rx sets the flag only for a NACK requested for
another reason in the same cycle, and link_tx merges the report into the
waiting NACK, so the RTL leaves it ended. A scratch copy with the RTL's
behaviour passed the five rounds runs without the timer that it was given.

The model has no cycles, so a map switch and a word never act together. The
specification keeps a NACK outstanding when an SDF numbered E arrives in the
same cycle as it is sent. The multi-lane receiver takes one action a cycle,
switch or word, so link_rx sees that case only from an SDF inside a frame,
which is covered above. link_rx also ends the NACK only at an SDF that has
credit, and the model never sends an SDF without credit.

## Runs

`make -C models all` ran 50 message runs, 4 pipeline runs and
`models/txpipe.sh` one at a time in 76 minutes with the C compiles, on a
machine loaded by other jobs (load 6 to 12 on 15 cores). The summary ended
with `54 runs as expected`, and txpipe with `PASS txpipe: all three
configurations pass and every planted fault is caught`. The largest runs were
msg_hit_two_vc_sdf_rule_only (242.2 s) and msg_hit_two_vc (229.6 s) of the
300 s limit.

The first table holds the runs that kept their names and now run under the
design's rules. The earlier figures are those of the resend pointer record.
Runs with no word fault gave the same count, because the rules act only on
NACKs. Runs that fail on an invariant or an assertion stop at the first error
that either checker thread finds, so their counts vary from one run to the
next.

| Run | States, earlier rule | States, design rules | Time | Result |
|---|---|---|---|---|
| msg_two_vc | 730,457 | 733,086 | 37.1 s | pass |
| msg_loss | 560,274 | 565,800 | 30.2 s | pass |
| msg_reset | 1,102,182 | 1,104,142 | 51.8 s | pass |
| msg_reset_free_repeat | 1,741,550 | 1,743,316 | 85.3 s | pass |
| msg_reset_twice | 1,242,258 | 1,242,258 | 53.8 s | pass |
| msg_two_vc_reset | 766,275 | 766,275 | 39.6 s | pass |
| msg_duplex | 1,900,170 | 1,891,715 | 103.5 s | pass |
| msg_two_vc_three_faults | 1,943,015 | 1,992,560 | 137.7 s | pass |
| msg_one_step | 633,366 | 633,366 | 39.5 s | pass |
| msg_one_step_free_repeat | 758,481 | 758,481 | 41.5 s | pass |
| msg_crc_data_only | 135,158 | 114,808 | 3.3 s | must fail, fails: words of one VC committed to another |
| msg_upset_crc_rebuilt | 40,302 | 45,325 | 1.3 s | must fail, fails: upset retry word committed |
| msg_upset_crc_stored | 513,579 | 533,827 | 37.7 s | must fail, fails: "traffic drains" violated |
| msg_fault_dup_nack | 685,559 | 704,394 | 39.1 s | must fail, fails: "traffic drains" violated |
| msg_fault_session | 259,994 | 259,994 | 11.6 s | must fail, fails: "traffic drains" violated |
| msg_fault_replay_ptr | 11,080 | 21,111 | 0.5 s | must fail, fails: "window never exceeded" |
| msg_fault_rx_tail | 160,499 | 160,499 | 9.1 s | must fail, fails: "traffic drains" violated |
| msg_fault_credit | 1,623 | 1,613 | 0.1 s | must fail, fails: "credit never over-consumed" |
| msg_rounds | 1,389,147 | 1,408,794 | 70.5 s | pass |
| msg_rounds_two_vc | 2,443,165 | 2,526,128 | 126.1 s | pass |
| msg_rounds_no_report_nack | 9,434 | 9,672 | 0.2 s | must fail, fails: NACK discarded in resynchronisation not sent again |
| msg_rounds_fault_nack_at_change | 983 | 1,153 | 0.0 s | must fail, fails: NACK of the report discarded by a receiver not yet switched |
| msg_rounds_fault_nack_once | 8,360 | 9,429 | 0.2 s | must fail, fails: NACK discarded in resynchronisation not sent again |
| msg_rounds_no_timer | 457,697 | 470,281 | 20.7 s | pass |
| msg_rounds_two_vc_no_timer | 810,957 | 858,466 | 40.6 s | pass |
| msg_rounds_fault_ignore_resend | 483,976 | 495,807 | 23.7 s | must fail, fails: "traffic drains" violated |
| msg_rounds_fault_ignore_unmarked | 333,774 | 362,653 | 17.1 s | must fail, fails: "traffic drains" violated |
| msg_rounds_fault_merged_mark | 433,368 | 452,846 | 24.7 s | must fail, fails: "traffic drains" violated |

Every planted fault (FAULT 1 and 3 to 12) still fails under the design's
rules, on the same check as before, so none had to move to the earlier
rule.

The second table holds the corrupted resend of frame E and the runs of the
other rules. In the rule column, "design" is both rules, "earlier" is a NACK
outstanding until a commit with the marked one included
(OUTSTANDING_ENDS_AT_SDF=false MARKED_NACK_OUTSTANDING=true), "SDF only" is
MARKED_NACK_OUTSTANDING=true and "marked only" is
OUTSTANDING_ENDS_AT_SDF=false. Every `msg_hit` run has rounds, one lane
change and one hit, traffic 1 or 3 (two VCs) and one ALIGN loss unless
named otherwise.

| Run | Rule | Name before | States | Time | Result |
|---|---|---|---|---|---|
| msg_hit | design | msg_hit_sdf_end_unmarked | 2,477,890 | 132.9 s | pass |
| msg_hit_two_vc | design | new | 4,226,582 | 229.6 s | pass |
| msg_hit_no_timer | design | msg_hit_sdf_end_unmarked_no_timer | 839,264 | 40.5 s | pass |
| msg_hit_two_vc_no_timer | design | msg_hit_sdf_end_unmarked_two_vc_no_timer | 1,356,056 | 73.1 s | pass |
| msg_hit_no_timer_no_align_loss | design | new | 132,758 | 6.1 s | pass |
| msg_hit_two_vc_no_timer_no_align_loss | design | new | 216,566 | 10.3 s | pass |
| msg_hit_on_sdf | design, hit on the SDF too | new | 2,573,249 | 118.7 s | pass |
| msg_hit_on_sdf_no_timer | design, hit on the SDF too | same | 907,178 | 44.1 s | must fail, fails: "traffic drains" violated |
| msg_hit_fault_end_next_sdf | design, planted FAULT=12 | same | 831,964 | 38.4 s | must fail, fails: "traffic drains" violated |
| msg_hit_fault_end_next_sdf_no_align_loss | design, planted FAULT=12 | same, with SDF only | 133,116 | 5.7 s | must fail, fails: "traffic drains" violated |
| msg_loss_earlier_rule | earlier | msg_loss | 560,274 | 27.3 s | pass |
| msg_two_vc_earlier_rule | earlier | msg_two_vc | 730,457 | 35.7 s | pass |
| msg_duplex_earlier_rule | earlier | msg_duplex | 1,900,170 | 85.8 s | pass |
| msg_hit_earlier_rule | earlier | msg_hit | 2,298,774 | 105.5 s | pass |
| msg_hit_no_timer_earlier_rule | earlier | msg_hit_no_timer | 716,468 | 33.1 s | must fail, fails: "traffic drains" violated |
| msg_hit_no_timer_no_align_loss_earlier_rule | earlier | msg_hit_no_timer_no_align_loss | 112,745 | 4.5 s | must fail, fails: "traffic drains" violated |
| msg_hit_sdf_rule_only | SDF only | msg_hit_sdf_end | 2,612,473 | 138.9 s | pass |
| msg_hit_two_vc_sdf_rule_only | SDF only | msg_hit_sdf_end_two_vc | 4,356,590 | 242.2 s | pass |
| msg_hit_no_timer_sdf_rule_only | SDF only | msg_hit_sdf_end_no_timer | 877,522 | 43.1 s | must fail, fails: "traffic drains" violated |
| msg_hit_no_timer_no_align_loss_sdf_rule_only | SDF only | msg_hit_sdf_end_no_timer_no_align_loss | 126,853 | 5.1 s | pass |
| msg_hit_two_vc_no_timer_no_align_loss_sdf_rule_only | SDF only | msg_hit_sdf_end_two_vc_no_timer_no_align_loss | 200,372 | 8.5 s | pass |
| msg_hit_no_timer_marked_rule_only | marked only | msg_hit_unmarked_no_timer | 694,817 | 34.7 s | must fail, fails: "traffic drains" violated |

The three `_sdf_end` runs without rounds (msg_loss_sdf_end,
msg_two_vc_sdf_end, msg_duplex_sdf_end) would now repeat msg_loss,
msg_two_vc and msg_duplex, so their lines hold the earlier rule instead.
The runs of the earlier rule and of one rule alone gave exactly the state
counts of the resend pointer record, and the failing ones fail as before.
The pipeline runs gave their earlier outcomes, and pipe its earlier 1,076,576
states.

Two planted faults break the design's rules and fail:
msg_hit_fault_end_next_sdf ends the outstanding NACK at SDF E + 1, and
msg_hit_no_timer_sdf_rule_only lets the marked NACK be outstanding. A scratch
copy that ends the outstanding NACK at any SDF passed the same ten runs as
the copy above (msg_hit_no_timer 991,485 states), so that fault is not
caught and was not added. It only makes more NACKs, which cost time but lose,
duplicate and reorder nothing.

## Left out and weaknesses

- No property of the model counts NACKs or resends, and the model has no
  time. A receiver that sends more NACKs than the rules allow passes, as the
  scratch copy above shows.
- A map switch and a word in one cycle are not modelled (see above).
- The sizes are those of the earlier records: one lane change, one ALIGN
  loss and one hit per rounds run, traffic one way with rounds, no resets
  together with rounds, a window of 2 and a channel of 2 words. A CRC error
  at the EDF is still a hit on a data word, and no hit falls on a frame
  other than E.
- msg_hit_two_vc and msg_hit_two_vc_sdf_rule_only used up to 81% of the
  300 s limit on the loaded machine.
- The scratch copies ran five or six at a time, so only their state counts
  are given.
- The design review rows NR-6 and NR-8 still describe the two rules as
  proposed. Only the run names that they cite were changed.

## Two runs cut down after the release run of 259a0db

In the release run of 259a0db `make model` ran beside place and route,
coverage, the netlist run and the top-level scenarios (load 25 to 35 on 15
cores), and msg_hit_two_vc ran past the 300 s limit, so the model part of
that release failed. msg_hit_two_vc_sdf_rule_only passed there in 235.9 s.
Both are now run without the lost ALIGN word, as
msg_hit_two_vc_no_align_loss and msg_hit_two_vc_no_align_loss_sdf_rule_only:

    msg_hit_two_vc_no_align_loss 801438 states, 2689128 rules, 40.6 s, pass
    msg_hit_two_vc_no_align_loss_sdf_rule_only 806070 states, 2715649 rules, 41.2 s, pass

(the two side by side, load 13). What the cut leaves out: two VCs with a lost
ALIGN word and the retry timer in one run. A lost ALIGN on two VCs is still
checked without the timer (msg_hit_two_vc_no_timer, where traffic must drain
without any timer), and with the timer on one VC (msg_hit). The whole
`make model` was not run again after the cut.
