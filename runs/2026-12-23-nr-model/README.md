# Corrupted resend of frame E in the message model

After a lane change each receiver sends a switch NACK(E) and holds it
outstanding until frame E is committed. A resend of frame E that is
corrupted in that time gets no NACK of its own, and the marked NACK of the
partner's report is taken as an ACK once the transmitter has selected SDF E.
Frame E then waits for the retry timer (design review, rows NR-6 and NR-8).
The review proposed that an SDF numbered E ends the outstanding NACK, so that
a corrupted resend is answered with NACK(E) at once. This run puts the fault
and the proposal into the message model (`models/link_msg.m`). The RTL, the
testbenches and the specification are unchanged.

## Model changes

Every new constant defaults to the old behaviour, and the earlier runs that
pass give the same state counts as in the link protocol models record.

| Constant | Default | Meaning |
|---|---|---|
| CORRUPT_RESEND | 0 | with rounds, data words of frame E that may become erroneous words where the receiver had a NACK outstanding at the frame's SDF |
| RESEND_HIT_SDF | false | the hit may also fall on an SDF numbered E that reaches a receiver with a NACK outstanding |
| OUTSTANDING_ENDS_AT_SDF | false | an SDF numbered E ends the outstanding NACK (the proposal) |
| MARKED_NACK_OUTSTANDING | true | the marked NACK of the report makes a NACK outstanding, as an unmarked one does |
| FAULT = 12 | | planted: the outstanding NACK ends at an SDF numbered E + 1 |

The hit is a word turned into an erroneous word, on its own budget beside the
lane change and the ALIGN loss. A checker-only flag records, for the frame in
progress only, whether a NACK was outstanding at its SDF, so that the fault
reaches the same frames under both receiver rules. A new cover requires a
corrupted frame whose transmitter is still resending it, so the passing runs
are not vacuous. A CRC error found at the EDF of the resend is modelled as a
hit on a data word. An erroneous EDF word in the model would leave the frame
open, whereas the link receiver NACKs at the erroneous word.

## Runs

Every `msg_hit` run has rounds, one lane change and one hit. Traffic 1 is
one end sending 1- and 2-word packets on VC 0, traffic 3 a 1-word packet on
each of two VCs. In the rule column, "SDF E" is the proposal
(OUTSTANDING_ENDS_AT_SDF) and "marked not outstanding" is
MARKED_NACK_OUTSTANDING set to false. The three `_sdf_end` runs without
rounds repeat earlier runs (lost and erroneous words, lane loss as a burst)
with the proposed rule.

| Run | Receiver rule | Traffic | ALIGN losses | Timer | States | Time | Result |
|---|---|---|---|---|---|---|---|
| msg_hit_no_timer | current | 1 | 1 | off | 1,444,340 | 56.4 s | must fail, fails: "traffic drains" violated |
| msg_hit_no_timer_no_align_loss | current | 1 | 0 | off | 262,256 | 9.9 s | must fail, fails: "traffic drains" violated |
| msg_hit | current | 1 | 1 | on | 2,342,419 | 99.1 s | pass |
| msg_hit_sdf_end | SDF E | 1 | 1 | on | 2,673,354 | 107.6 s | pass |
| msg_hit_sdf_end_two_vc | SDF E | 3 | 1 | on | 4,429,056 | 195.4 s | pass |
| msg_hit_sdf_end_no_timer | SDF E | 1 | 1 | off | 1,640,750 | 63.3 s | must fail, fails: "traffic drains" violated |
| msg_hit_sdf_end_no_timer_no_align_loss | SDF E | 1 | 0 | off | 286,394 | 10.1 s | pass |
| msg_hit_sdf_end_two_vc_no_timer_no_align_loss | SDF E | 3 | 0 | off | 534,268 | 19.6 s | pass |
| msg_hit_sdf_end_unmarked | SDF E, marked not outstanding | 1 | 1 | on | 2,533,720 | 97.6 s | pass |
| msg_hit_sdf_end_unmarked_no_timer | SDF E, marked not outstanding | 1 | 1 | off | 1,560,928 | 65.4 s | pass |
| msg_hit_sdf_end_unmarked_two_vc_no_timer | SDF E, marked not outstanding | 3 | 1 | off | 2,947,410 | 116.6 s | pass |
| msg_hit_unmarked_no_timer | marked not outstanding | 1 | 1 | off | 1,399,208 | 51.4 s | must fail, fails: "traffic drains" violated |
| msg_hit_on_sdf_no_timer | SDF E, marked not outstanding, hit on the SDF | 1 | 1 | off | 1,656,306 | 62.8 s | must fail, fails: "traffic drains" violated |
| msg_hit_fault_end_next_sdf | planted FAULT=12, marked not outstanding | 1 | 1 | off | 1,554,066 | 59.0 s | must fail, fails: "traffic drains" violated |
| msg_hit_fault_end_next_sdf_no_align_loss | planted FAULT=12 | 1 | 0 | off | 282,008 | 10.0 s | must fail, fails: "traffic drains" violated |

| Run | Receiver rule | Traffic | Faults | Timer | States | Time | Result |
|---|---|---|---|---|---|---|---|
| msg_loss_sdf_end | SDF E | 1 | 2 word faults | on | 549,099 | 24.6 s | pass |
| msg_two_vc_sdf_end | SDF E | 0 | 1 word fault | on | 708,740 | 31.5 s | pass |
| msg_duplex_sdf_end | SDF E | 2 | 1 word fault | on | 1,773,758 | 72.1 s | pass |

`make -C models message` ran the 28 earlier runs and the 15 `msg_hit` runs
in one pass of 50 minutes with the C compiles. The three runs without rounds
were added to the Makefile while it ran and were run with `models/run.sh`
into the same summary, beside the last runs of the pass. The summary ended
with `46 runs as expected`. The earlier runs all ended as before. Those that
pass, and those that fail on "traffic drains", gave exactly the state counts
of the link protocol models record, and the runs that fail on an invariant
or an assertion differ a little, as they did before. The largest new run,
msg_hit_sdf_end_two_vc, took 195 s of the 300 s limit. The pipeline model was
not run, because its model is unchanged.

## Counterexamples

The current rule fails without the timer, with or without a lost ALIGN
word. In msg_hit_no_timer_no_align_loss end 1 switches, sends its switch
NACK(0) and commits a copy of frame 0 that end 0 sent before it switched
(an early resend of the model, described under the weaknesses below).
End 0 switches on end 1's round, obeys the NACK(0), aborts its first sending
of frame 1 and resends from frame 0. End 0's answer round reports end 1's
epoch, so end 1 makes the marked NACK(1) due, and that NACK is outstanding.
End 0 selects SDF 1 for its resend, a data word of it is hit, and end 1 drops
the frame without a NACK. The marked NACK(1) reaches end 0 after SDF 1 was
selected and is taken as an ACK, so nothing asks for frame 1 again. This is
the case of NR-8, with the marked NACK as the outstanding one. In
msg_hit_unmarked_no_timer the switch NACK is the outstanding one, which is
the case of NR-6.

The proposed rule alone removes the wait when no ALIGN word is lost, but not
with one ALIGN lost (msg_hit_sdf_end_no_timer). The first ALIGN of end 0's
answer round is lost, so end 1 hears of the report only in a later round of
end 0, which arrives during end 0's resend of frame 0. The SDF of that resend
had ended end 1's switch NACK. A data word of the resend is hit, the late
report then makes the marked NACK(0) due and outstanding, the EDF of the bad
frame finds a NACK outstanding, and end 0 takes the marked NACK(0) as an ACK
because it has selected SDF 0. Frame 0 waits for the timer. The case needs
three faults: the lane change, a lost ALIGN word of the answer round and the
hit.

A marked NACK that does not make a NACK outstanding closes this case, since
the transmitter may take such a NACK as an ACK. Together with the proposed
rule it passes on one and two VCs with and without the timer. Alone it fails
(msg_hit_unmarked_no_timer), because the switch NACK stays outstanding.

Neither rule covers a hit on the SDF of the resend (msg_hit_on_sdf_no_timer).
The receiver never sees SDF E, so the switch NACK stays outstanding, and the
data words and EDF that follow outside a frame are dropped without a NACK.
Frame E waits for the retry timer.

The planted rule that ends the outstanding NACK at SDF E + 1 fails where the
rule at SDF E passes, with a marked NACK not outstanding
(msg_hit_fault_end_next_sdf) and without an ALIGN loss
(msg_hit_fault_end_next_sdf_no_align_loss). In
both traces the bad resend of frame 1 is the last frame sent, so no SDF 2
follows to end the NACK.

## Meaning for NR-6 and NR-8

The model shows both cases, and with the retry timer every variant recovers
with no loss, duplication or reordering. The proposal of the review is safe
in every run, including the runs with lost and erroneous words and the run
with traffic both ways. It is not enough on its own, because a late report
makes the marked NACK outstanding after SDF E has ended the switch NACK. The
rule that passes every run is that an SDF numbered E ends the outstanding
NACK and that a marked NACK never makes one outstanding. A hit on the SDF of
the resend still waits for the retry timer under any of these rules, so the
specification's 32 us case remains for it.

## Left out and weaknesses

- Time. The model shows that no recovery depends on the timer, not how long
  recovery takes. Whether a NACK sent for a corrupted resend restarts a frame
  later than the marked NACK does (the cost that NR-1 removed) is not seen.
- Size. One lane change, one ALIGN loss, one hit, traffic one way, no resets
  together with rounds, a window of 2 and a channel of 2 words.
- An erroneous EDF word is not modelled as a hit (see above), nor is a hit on
  a frame other than E.
- The message model's transmitter does not move its resend pointer with next
  at the EDF of a first-time frame, which the specification requires
  (Transmitter and retry). After every first-time frame the model therefore
  resends that frame before a new one, unless its ACK has come back first,
  and two first-time frames never go out back to back. This is older than
  this run and is not changed here. With the one-line change made in a
  scratch copy, seven runs gave the same outcomes (table below).

| Run, scratch copy with the pointer moved at the EDF | States | Time | Result |
|---|---|---|---|
| msg_hit_no_timer | 716,468 | 30.7 s | fails: "traffic drains" violated |
| msg_hit_no_timer_no_align_loss | 112,745 | 4.2 s | fails: "traffic drains" violated |
| msg_hit_sdf_end_no_timer | 877,522 | 37.7 s | fails: "traffic drains" violated |
| msg_hit_sdf_end_no_timer_no_align_loss | 126,853 | 4.9 s | pass |
| msg_hit_sdf_end_unmarked_no_timer | 839,264 | 33.9 s | pass |
| msg_hit_sdf_end_unmarked_two_vc_no_timer | 1,356,056 | 56.9 s | pass |
| msg_two_vc | 730,457 | 34.4 s | pass |

The scratch runs ran three at a time beside the Makefile pass.
