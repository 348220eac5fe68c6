# Message model: NACK sent again for a hit on the SDF of a resend (NE-8)

With a NACK(E) outstanding, a receiver that loses the SDF of the resend of
frame E to an erroneous word never sees SDF E. It drops the rest of that
frame as data outside a frame, drops every later frame without a NACK while
the NACK stays outstanding, and frame E waits for the partner's retry timer
(32 us). `msg_hit_on_sdf_no_timer` shows the wait under the design's rules.
This record proposes a receiver rule that removes the wait and checks it in
the message model only. The RTL, the testbench and the specification are
unchanged, and the design's rules stay the model's defaults.

## The rule

An erroneous word received while a NACK is outstanding makes NACK(E) due
again, unmarked. It is held off while an unmarked NACK left less than one
round trip before, the round trip being the shortest time from a NACK
leaving to the arrival of the first word that the partner sent after taking
it. In the model that is the constant NACK_AGAIN. A marked NACK still waiting
to go out merges into it and loses its mark.

The repeat is unmarked because the transmitter has usually selected SDF E
since its last resend request (it is resending E), so a marked NACK(E) would
be taken as ACK(E). It answers only an erroneous word, which never comes
without a fault. A framing error while a NACK is outstanding can be the
normal tail of a frame cut by a map switch, and the transmitter's answer to
a NACK (EDF_ABORT, SDF E and the frames after it) holds no erroneous word.
With no new fault there is therefore no new NACK, so the rule cannot
livelock, and a stream of erroneous words gets at most one NACK per
hold-off.

The hold-off is sound only if it is no longer than the shortest round trip.
Words that arrive within a round trip of the last unmarked NACK were sent
before the partner took it, so the resend that NACK asks for is still to
come, and a hit among them needs no answer. A later hit may fall on the SDF
of that resend, and is answered. A hold-off that is too long can suppress
exactly that hit, and one that is too short only adds NACKs for words that
were already on their way, each costing at most one restart of the copy in
flight (as NE-7). The model ends the hold-off when the first word that the
partner sent after taking the NACK arrives, and a separate rule may end it
at any earlier point, so every hold-off up to the round trip is checked.

In the RTL the hold-off would be a counter loaded when an unmarked NACK
leaves, set below the round trip on four lanes without skew and with the
partner's fastest reaction. That figure has not been derived.

## Runs

`make -C models all` ran in the worktree with the model and Makefile of
this record, the runs one at a time with two checker threads each, on a
machine shared with other work (load 2 to 7 on 15 cores). It took 91 minutes
with the C compiles and ended with `65 runs as expected` and `PASS txpipe:
all three configurations pass and every planted fault is caught`. The
summary follows.

    msg_two_vc 733086 states, 2722513 rules, 41.5 s, pass
    msg_loss 565800 states, 2359088 rules, 29.6 s, pass
    msg_reset 1104142 states, 4373876 rules, 57.2 s, pass
    msg_reset_free_repeat 1743316 states, 7447089 rules, 95.3 s, pass
    msg_reset_twice 1242258 states, 4312710 rules, 58.4 s, pass
    msg_two_vc_reset 766275 states, 2717916 rules, 40.5 s, pass
    msg_duplex 1891715 states, 6848470 rules, 91.1 s, pass
    msg_two_vc_three_faults 1992560 states, 10258781 rules, 128.4 s, pass
    msg_one_step 633366 states, 2377102 rules, 39.3 s, pass
    msg_one_step_free_repeat 758481 states, 2873988 rules, 40.4 s, pass
    msg_crc_data_only 110628 states, 441300 rules, 3.2 s, fails as expected: words of one VC committed to another
    msg_upset_crc_rebuilt 40335 states, 150355 rules, 1.1 s, fails as expected: upset retry word committed
    msg_upset_crc_stored 533827 states, 2466181 rules, 42.0 s, fails as expected: liveness property "traffic drains" violated
    msg_fault_dup_nack 704394 states, 3096561 rules, 44.3 s, fails as expected: liveness property "traffic drains" violated
    msg_fault_session 259994 states, 801535 rules, 11.8 s, fails as expected: liveness property "traffic drains" violated
    msg_fault_replay_ptr 11679 states, 36212 rules, 0.2 s, fails as expected: invariant "window never exceeded" failed
    msg_fault_rx_tail 160499 states, 514134 rules, 9.1 s, fails as expected: liveness property "traffic drains" violated
    msg_fault_credit 1713 states, 4085 rules, 0.1 s, fails as expected: invariant "credit never over-consumed" failed
    msg_rounds 1408794 states, 4799121 rules, 70.2 s, pass
    msg_rounds_two_vc 2526128 states, 9108728 rules, 120.0 s, pass
    msg_rounds_no_report_nack 7834 states, 19693 rules, 0.2 s, fails as expected: NACK discarded in resynchronisation not sent again
    msg_rounds_fault_nack_at_change 2722 states, 6901 rules, 0.1 s, fails as expected: NACK of the report discarded by a receiver not yet switched
    msg_rounds_fault_nack_once 8878 states, 23098 rules, 0.2 s, fails as expected: NACK discarded in resynchronisation not sent again
    msg_rounds_no_timer 470281 states, 1503607 rules, 21.9 s, pass
    msg_rounds_two_vc_no_timer 858466 states, 2888170 rules, 40.7 s, pass
    msg_rounds_fault_ignore_resend 495807 states, 1584460 rules, 22.1 s, fails as expected: liveness property "traffic drains" violated
    msg_rounds_fault_ignore_unmarked 362653 states, 1162492 rules, 17.2 s, fails as expected: liveness property "traffic drains" violated
    msg_rounds_fault_merged_mark 452846 states, 1453487 rules, 20.7 s, fails as expected: liveness property "traffic drains" violated
    msg_hit 2477890 states, 8332452 rules, 112.7 s, pass
    msg_hit_two_vc_no_align_loss 801438 states, 2689128 rules, 35.3 s, pass
    msg_hit_no_timer 839264 states, 2661987 rules, 39.4 s, pass
    msg_hit_two_vc_no_timer 1356056 states, 4505462 rules, 64.5 s, pass
    msg_hit_no_timer_no_align_loss 132758 states, 394070 rules, 5.6 s, pass
    msg_hit_two_vc_no_timer_no_align_loss 216566 states, 673410 rules, 9.2 s, pass
    msg_hit_on_sdf 2573249 states, 8648588 rules, 124.3 s, pass
    msg_hit_on_sdf_no_timer 907178 states, 2880285 rules, 51.1 s, fails as expected: liveness property "traffic drains" violated
    msg_hit_fault_end_next_sdf 831964 states, 2645304 rules, 45.6 s, fails as expected: liveness property "traffic drains" violated
    msg_hit_fault_end_next_sdf_no_align_loss 133116 states, 396269 rules, 6.4 s, fails as expected: liveness property "traffic drains" violated
    msg_loss_earlier_rule 560274 states, 2340233 rules, 29.1 s, pass
    msg_two_vc_earlier_rule 730457 states, 2714048 rules, 41.3 s, pass
    msg_duplex_earlier_rule 1900170 states, 6876378 rules, 103.6 s, pass
    msg_hit_earlier_rule 2298774 states, 7740845 rules, 126.4 s, pass
    msg_hit_no_timer_earlier_rule 716468 states, 2271290 rules, 39.7 s, fails as expected: liveness property "traffic drains" violated
    msg_hit_no_timer_no_align_loss_earlier_rule 112745 states, 334867 rules, 5.3 s, fails as expected: liveness property "traffic drains" violated
    msg_hit_sdf_rule_only 2612473 states, 8774189 rules, 140.8 s, pass
    msg_hit_two_vc_no_align_loss_sdf_rule_only 806070 states, 2715649 rules, 41.4 s, pass
    msg_hit_no_timer_sdf_rule_only 877522 states, 2778827 rules, 48.2 s, fails as expected: liveness property "traffic drains" violated
    msg_hit_no_timer_no_align_loss_sdf_rule_only 126853 states, 377218 rules, 6.4 s, pass
    msg_hit_two_vc_no_timer_no_align_loss_sdf_rule_only 200372 states, 622729 rules, 10.0 s, pass
    msg_hit_no_timer_marked_rule_only 694817 states, 2206311 rules, 36.3 s, fails as expected: liveness property "traffic drains" violated
    msg_hit_on_sdf_no_timer_nack_again 1851243 states, 6898142 rules, 115.0 s, pass
    msg_hit_on_sdf_two_vc_no_timer_no_align_loss_nack_again 539672 states, 2016532 rules, 30.4 s, pass
    msg_hit_on_sdf_no_align_loss_nack_again 929033 states, 3465039 rules, 52.6 s, pass
    msg_hit_on_sdf_twice_no_timer_nack_again 400959 states, 1419051 rules, 24.7 s, pass
    msg_hit_any_twice_no_timer_nack_again 1718617 states, 6727086 rules, 104.6 s, pass
    msg_loss_nack_again 900394 states, 3880476 rules, 52.9 s, pass
    msg_hit_on_sdf_fault_again_marked 294742 states, 1054417 rules, 16.7 s, fails as expected: liveness property "traffic drains" violated
    msg_hit_on_sdf_fault_again_marked_align_loss 17475 states, 45580 rules, 0.4 s, fails as expected: NACK of the report discarded by a receiver not yet switched
    msg_hit_on_sdf_twice_fault_hold_until_end 244918 states, 727594 rules, 11.3 s, fails as expected: liveness property "traffic drains" violated
    msg_hit_any_twice_fault_hold_to_boundary 846780 states, 2683820 rules, 43.9 s, fails as expected: liveness property "traffic drains" violated
    msg_hit_on_sdf_no_timer_abort_end 890615 states, 2830972 rules, 49.6 s, fails as expected: liveness property "traffic drains" violated
    pipe 1076576 states, 7309652 rules, 43.3 s, pass
    pipe_next_at_read 21455 states, 85304 rules, 0.3 s, fails as expected: invariant "every frame in the window has its table entry" failed
    pipe_fault_cut_at_read 31663 states, 133008 rules, 0.5 s, fails as expected: replay read of a word never written
    pipe_fault_replay_ptr 4985 states, 16992 rules, 0.1 s, fails as expected: invariant "window never exceeded" failed

The new runs, with one lane change (rounds) and traffic one way unless
named otherwise:

| Run | Rule | Hits | States | Time | Result |
|---|---|---|---|---|---|
| msg_hit_on_sdf_no_timer_nack_again | proposed | SDF or data of E, up to one; ALIGN loss | 1,851,243 | 115.0 s | pass |
| msg_hit_on_sdf_two_vc_no_timer_no_align_loss_nack_again | proposed, two VCs | SDF or data of E, up to one | 539,672 | 30.4 s | pass |
| msg_hit_on_sdf_no_align_loss_nack_again | proposed, with the retry timer | SDF or data of E, up to one | 929,033 | 52.6 s | pass |
| msg_hit_on_sdf_twice_no_timer_nack_again | proposed | SDF or data of E, up to two | 400,959 | 24.7 s | pass |
| msg_hit_any_twice_no_timer_nack_again | proposed | any word but ALIGN, ACK and NACK, up to two | 1,718,617 | 104.6 s | pass |
| msg_loss_nack_again | proposed, no rounds, with the retry timer | two word faults (lost or erroneous) | 900,394 | 52.9 s | pass |
| msg_hit_on_sdf_fault_again_marked | FAULT 13, repeat marked | SDF or data of E, up to one | 294,742 | 16.7 s | must fail, fails: "traffic drains" violated |
| msg_hit_on_sdf_fault_again_marked_align_loss | FAULT 13; ALIGN loss | SDF or data of E, up to one | 17,475 | 0.4 s | must fail, fails: NACK of the report discarded by a receiver not yet switched |
| msg_hit_on_sdf_twice_fault_hold_until_end | FAULT 14, no round-trip end | SDF or data of E, up to two | 244,918 | 11.3 s | must fail, fails: "traffic drains" violated |
| msg_hit_any_twice_fault_hold_to_boundary | FAULT 15, frame-boundary limit | any word but ALIGN, ACK and NACK, up to two | 846,780 | 43.9 s | must fail, fails: "traffic drains" violated |
| msg_hit_on_sdf_no_timer_abort_end | design rules and an end at EDF_ABORT; ALIGN loss | SDF or data of E, up to one | 890,615 | 49.6 s | must fail, fails: "traffic drains" violated |

Every earlier run that passes, or fails on traffic draining, gave exactly
the state count of the record of the receiver rules of e706041, so the new
constants, fields and rule change nothing while NACK_AGAIN is false. Runs
that stop at the first failed invariant or assertion vary from one run to
the next, as before. `msg_hit_on_sdf_no_timer` still fails to drain, with
907,178 states.

Two larger configurations passed once outside the Makefile, each beside up
to three other checkers, and are left out because they come too near the
300 s limit under load:

    h_2vc (two VCs, ALIGN loss, SDF hit, no timer) 3173327 states, 12340530 rules, 181.9 s, pass
    h_any1 (any word hit once, ALIGN loss, no timer) 4573287 states, 18048321 rules, 268.1 s, pass

## Counterexamples

The planted faults fail as intended, and their traces show why each part of
the rule is needed.

- Marked repeat (FAULT 13, `msg_hit_on_sdf_fault_again_marked`). End 1 has
  committed frame 0, switches and sends NACK(1). End 0 has nothing to
  resend and sends frame 1 for the first time, so SDF 1 is in its record.
  That SDF is hit, the marked NACK(1) is taken as ACK(1), and nothing is
  sent again. With a lost ALIGN word as well
  (`msg_hit_on_sdf_fault_again_marked_align_loss`) the marked NACK reaches
  a partner that is still resynchronising, which the checker rejects,
  because a marked NACK is only safe after the partner's report.
- Hold-off that ends only with the outstanding NACK (FAULT 14). The switch
  NACK(1) leaves and starts the hold-off, end 0 aborts its frame and sends
  SDF 1, which is hit. The hold-off is still on and no NACK follows. One hit
  is enough.
- Hold-off counted in frame boundaries (FAULT 15). This is the limit first
  tried here: one repeat until the next SDF, EDF or EDF_ABORT. In the
  trace, after the switch of end 1 with its NACK still waiting to go out,
  the EDF of a frame that end 1 drops is hit. The repeat merges into the
  waiting switch NACK and uses the allowance. The next words are an ALIGN
  and a NACK, then the SDF of the resend, which is hit and suppressed,
  because no frame boundary came between. A scratch copy with this limit,
  the version first written, passed the five runs with SDF and data hits
  and the word-loss run that it was given, so only a hit on a word outside
  frame E (HIT_ANY_WORD) exposes it.
- End at EDF_ABORT (`msg_hit_on_sdf_no_timer_abort_end`, studied, not
  proposed). End 1 switches with E = 1. End 0 resends frame 0 from its own
  switch, end 1 drops it as a duplicate, and end 0 takes NACK(1) after the
  EDF of that copy, with no frame in progress. No EDF_ABORT is sent, the
  SDF of frame 1 is hit, and the wait returns, as the review of the
  outstanding NACK that ends at SDF E expected.

Three of these traces hit the SDF of a first-time frame numbered E, not of
a resend. After a lane change with an empty window the switch NACK is
outstanding and the next new frame is frame E, so the case of NE-8 also
arises without any resend.

## Interactions checked

- Marked NACK taken as an ACK: the repeat is unmarked and clears the mark of
  a waiting marked NACK, so it is obeyed even with E in the record (FAULT 13
  fails).
- NE-7: a repeat can restart a copy that an earlier NACK started. The
  model has no property that counts NACKs or restarts, so this cost is not
  checked, only that traffic drains.
- Lost NACKs: a lost repeat is a lost NACK and waits for the retry timer as
  before. HIT_ANY_WORD therefore never hits an ACK or NACK, because the runs
  without the timer would fail on that by design. `msg_loss_nack_again`
  loses and corrupts words with the timer and passes.
- Duplicates: a duplicate frame still gets ACK(E) and never a NACK. An
  erroneous word inside one while a NACK is outstanding does make a
  repeat, which acknowledges the same frames as ACK(E).
- Full window: the window is 2 and every traffic pattern fills it.
- Two VCs: `msg_hit_on_sdf_two_vc_no_timer_no_align_loss_nack_again`, and
  h_2vc above with the ALIGN loss.
- Map switches: every `msg_hit` run has one lane change. A switch sends a
  new unmarked NACK, which restarts the hold-off when it leaves.

## Left out

- The model turns every hit into an erroneous word. A hit that the decoder
  passes as a valid word of another kind or number (an SDF read as data,
  or as an SDF numbered otherwise) makes no repeat under this rule and
  still waits for the timer. Framing errors could be added as triggers
  under the same hold-off, since the tail of a frame cut by a switch comes
  within the round trip of the switch NACK, but that was not modelled.
- The model has no IDLE words and no time. A hit on an IDLE word would act
  as a hit on an FCT word, which HIT_ANY_WORD allows.
- The rule was not run with resets, with traffic both ways and two faults,
  or without rounds on two VCs (a scratch run of `msg_two_vc` with two
  faults and the rule did not finish its liveness check in 300 s).
- Two VCs with a lost ALIGN word and any-word hits with a lost ALIGN word
  ran once only (above).
- No property counts NACKs, so the cost of the extra NACKs, and the claim of
  at most one per round trip, rest on the reasoning above.
