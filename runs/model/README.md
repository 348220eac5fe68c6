# Link protocol models

The link layer's protocol is model-checked in Murphi. `make model` runs
`make -C models`, which turns each run's variant of a model into C with rumur
(Debian package, version 2025.02.02), compiles it with `cc -O2 -mcx16` and
runs the checker on two threads with a limit of 300 s. The generated C, the
binaries and the logs go to build/model/, and build/model/summary.txt has one
line per run. A run that does not compile, runs out of time or ends otherwise
than expected fails the target. The Makefile installs rumur with apt-get when
it is missing and stops with a message when it cannot.

Each run sets some of the model's constants. A run marked "must fail" holds a
planted fault or a known weakness, and it passes only when the checker reports
the expected error. The whole set of 22 runs took 24 minutes, about half of it
in the C compiler (some 30 s per run). `make -C models message` and
`make -C models pipeline` run one model's set. State counts of the runs that
fail vary a little from one run to the next, because the two checker threads
race to the first error.

## Message model

link_msg.m has two ends, each with a transmitter and a receiver, joined by one
FIFO channel per direction. It follows the specification's link layer:
frames, ACK, NACK (outstanding until frame E is committed), FCT with cumulative
counts, EDF_ABORT, the retry timer, clearing on a new session, and the
LINK_RESET handshake in two steps with the session number described under
Counterexamples. A lane loss at a receiver is a burst of lost words followed by
a map switch, which discards the frame in progress, sends NACK(E) at once and
makes the same end's transmitter resend from base. A word can also be lost or
turned into an erroneous word on its own. Each end's link layer can reset
alone, and both can reset together.

| Size | Value |
|---|---|
| Window | 2 frames |
| Sequence numbers | modulo 4 |
| Frame | 1 or 2 data words of one VC |
| Channel | 2 words in each direction |
| Credits | counts modulo 4, VC 0 buffer 4 words (2 credits), VC 1 buffer 2 words (1 credit) |
| LINK_RESET session number | modulo 4 |
| Packets | a header and at most one payload word, a packet may span frames |

The checker stops on these invariants: the window is never exceeded (base,
replay pointer and next in order, at most 2 frames outstanding), a
transmitter's consumed count never passes the credits it holds, an RX VC
buffer keeps a frame's room for every credit it granted, no frame is sent while
an end is down, the receiver's E lies in the transmitter's window whenever both
ends are up, and every packet is delivered or was dropped by a reset once
traffic has drained. Assertions check each commit (credit held, room in the
buffer, no upset word), each delivered packet (whole, in order, never
duplicated, lost only across a reset of the sender that had read it) and the
messages themselves. An ACK or NACK outside [base, next] and an FCT behind the
count already held are errors in the model, because in-order links and the
handshake make them impossible within a session. The RTL still ignores them
as the specification says.

Deadlock and livelock are checked with rumur's `liveness` property "traffic
drains": from every reachable state a state must be reachable in which both
ends are up, every word has been framed, the window is empty and the RX VC
buffers are drained. Faults and resets have a budget per run, and the timers
stay enabled, so a state that can only loop without progress is reported.
Cover properties (duplicate frame, abort after a data word, withdrawn frame,
NACK in flight, control word held back by coalescing, credit stall, packet
dropped by a reset) must each be hit, so that a run cannot pass vacuously. A
missed cover is an error and ends the run before the liveness pass.

### Runs

In traffic 0 one end sends packets of 1 and 2 words on VC 0 and one of 1 word
on VC 1. Traffic 1 has the VC 0 packets only. In traffic 2 one end sends a
2-word packet and the other a 1-word packet, both on VC 0. In traffic 3 one
end sends a 1-word packet on each VC. Faults counts lost words, erroneous
words and lane losses together (msg_two_vc_three_faults and msg_crc_data_only
have no erroneous words, to stay well inside 300 s). Free repeat lets an end repeat its
LINK_RESET request while an earlier one is still in flight.

| Run | Traffic | Faults | Resets | Variant | States | Rules fired | Time | Result |
|---|---|---|---|---|---|---|---|---|
| msg_two_vc | 0 | 1 | 0 | | 712,730 | 2,641,752 | 40.1 s | pass |
| msg_loss | 1 | 2 | 0 | | 555,342 | 2,314,226 | 36.5 s | pass |
| msg_reset | 1 | 1 | 1 | | 1,092,811 | 4,326,968 | 71.5 s | pass |
| msg_reset_free_repeat | 1 | 1 | 1 | free repeat | 1,731,896 | 7,399,123 | 111.2 s | pass |
| msg_reset_twice | 1 | 0 | 2 | | 1,239,601 | 4,301,542 | 65.5 s | pass |
| msg_two_vc_reset | 0 | 0 | 1 | | 732,561 | 2,601,523 | 41.4 s | pass |
| msg_duplex | 2 | 1 | 0 | | 1,793,780 | 6,431,529 | 91.4 s | pass |
| msg_two_vc_three_faults | 3 | 3 | 0 | no erroneous words | 1,940,209 | 10,014,305 | 121.3 s | pass |
| msg_one_step | 2 | 0 | 1 | one-step handshake | 574,670 | 2,125,922 | 34.9 s | pass |
| msg_one_step_free_repeat | 2 | 0 | 1 | one-step, free repeat | 697,088 | 2,610,599 | 37.9 s | pass |
| msg_crc_data_only | 3 | 3 | 0 | CRC over data only | 147,595 | 598,789 | 4.8 s | must fail, fails: words of one VC committed to another |
| msg_upset_crc_rebuilt | 1 | 1 | 0 | retry upset, CRC rebuilt | 43,130 | 163,738 | 1.4 s | must fail, fails: upset retry word committed |
| msg_upset_crc_stored | 1 | 1 | 0 | retry upset, CRC kept | 502,957 | 2,339,830 | 39.1 s | must fail, fails: "traffic drains" violated |
| msg_fault_dup_nack | 1 | 2 | 0 | duplicate answered by NACK | 638,059 | 2,769,367 | 39.2 s | must fail, fails: "traffic drains" violated |
| msg_fault_session | 1 | 0 | 1 | session number ignored | 257,712 | 793,376 | 11.8 s | must fail, fails: "traffic drains" violated |
| msg_fault_replay_ptr | 0 | 1 | 0 | ACK leaves the replay pointer behind | 10,663 | 32,271 | 0.2 s | must fail, fails: "window never exceeded" |
| msg_fault_rx_tail | 1 | 0 | 1 | RX tail kept on clearing | 159,669 | 511,039 | 7.2 s | must fail, fails: "traffic drains" violated |
| msg_fault_credit | 0 | 1 | 0 | new frame without credit | 1,601 | 3,818 | 0.1 s | must fail, fails: "credit never over-consumed" |

## Transmit pipeline model

link_txpipe.m is one end's transmitter, cycle by cycle, with the three stages
advancing together and the whole pipeline stalled while the multi-lane layer
is not ready (a stalled cycle is a cycle in which the clock rule does not
fire). The stages own the registers as in the table. The receive side writes
base, replay_seq and granted_seen at any cycle, and its write to replay_seq
wins over SELECT's in the same cycle. The partner is abstract: it takes every
word, commits frames numbered E, and may ACK or NACK any number from base to
E and grant credits up to its buffer at any time. The retry timer may expire
in any cycle while base differs from next. The end's own receiver may ask for
a NACK or an ACK/FCT slot in any cycle.

| Register | Written by | Read by |
|---|---|---|
| next | SELECT (SDF of a first-time frame, and restored at an empty abort) | SELECT, receive side |
| replay_seq | SELECT (SDF of a resend), receive side (ACK, NACK, timer) | SELECT |
| frame table entry | READ (SDF), SELECT (length cut at an abort), receive side (freed at ACK) | SELECT |
| consumed credits | SELECT (SDF), READ (restored at an empty abort) | SELECT |
| TX VC read pointer, retry write pointer | READ | SELECT, READ |
| retry buffer word | OUT (copy of a first-time word) | READ (resend) |

Sizes are a window of 2, sequence numbers modulo 4, frames of up to 2 words,
a retry buffer of 4 words, credit counts modulo 4 with 2 credits on VC 0 and 1
on VC 1, and packets of 1 and 2 words on VC 0 and 1 word on VC 1 written by
the crossbar at any time. The checker stops when a resend reads a retry word
that was never written or a frame table entry that was not written for its
number, when the window is exceeded, when the partner sees a frame numbered
ahead of E, a malformed frame, a frame without credit or a word lost or sent
twice, when an entry's length differs from the words held for it, and when
consumed passes granted. Liveness requires that every word can be delivered
with the window empty.

| Run | Variant | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| pipe | ownership as in the table above | 1,076,576 | 7,309,652 | 43.3 s | pass |
| pipe_next_at_read | next written by READ at the EDF | 18,470 | 73,079 | 0.2 s | must fail, fails: "every frame in the window has its table entry" |
| pipe_fault_cut_at_read | abort cut written by READ | 27,672 | 115,422 | 0.4 s | must fail, fails: replay read of a word never written |
| pipe_fault_replay_ptr | ACK leaves replay_seq behind base | 8,434 | 34,564 | 0.1 s | must fail, fails: "window never exceeded" |

## Counterexamples

Five counterexamples were found. Each has a directed test in
tests/cases/model/ and a run that keeps the failing variant.

| Case | Found by | Before the fix | After the fix |
|---|---|---|---|
| Stale LINK_RESET answers after a reset | message model, 1 reset | deadlock ("traffic drains" violated) | msg_reset passes |
| Session number of one bit | message model, 2 resets | deadlock | msg_reset_twice passes |
| Data spliced onto a withdrawn frame's SDF | message model, 3 faults | words of VC 1 committed to VC 0 | msg_two_vc_three_faults passes |
| next written by READ at the EDF | pipeline model | two frames with one number, entry overwritten | pipe passes |
| Abort length cut written by READ | pipeline model | resend reads a word never written | pipe passes |

Stale LINK_RESET answers (stale_link_reset_answer.txt). Answers from an
earlier handshake were still in flight when a link layer reset. The reset end
took them as answers to its new requests and went to DONE, while the partner
cleared on the new step-0 request, set P0 and waited for a step-1 request
that never came. From the trace of msg_fault_session, after both ends reset,
end 0 reaches DONE on the two old answers and is then set to P0 by the new
request:

    Rule "reset both ends" fired.
    ...
    Rule "receive word", e: 0 fired.
    node[0].own:S1
    ...
    Rule "receive word", e: 0 fired.
    node[0].own:DONE
    ...
    Rule "receive word", e: 0 fired.
    node[0].peer:P0

The fix gives LINK_RESET a session number. An end advances its own number at
every reset of its link layer. A request carries it and the answer repeats
it, and an end takes only answers that carry its current number. Every step-0
request still clears the responder, whatever its number. The planted variant
msg_fault_session ignores the number and fails again.

Session number of one bit (session_number_wrap.txt). Two resets in a row
bring a one-bit number back to the value of two sessions earlier, and an
answer from then matched again. Two bits pass the runs with two resets. A
number of two bits is only safe if one end cannot reset four times while an
old answer is still in flight, which rule 11 below excludes.

Spliced frame (withdrawn_frame_splice.txt). A map switch on the sender's own
receive side made it resend from base, which withdrew a first-time VC 0 frame
before its first data word, so the next frame, on VC 1, took the same number.
With the EDF_ABORT and the VC 1 SDF lost at the receiver, the VC 1 data
followed the VC 0 SDF and their CRC matched. The fix puts the SDF word under
the CRC-16. The run msg_crc_data_only keeps the data-only CRC and must fail
with "words of one VC committed to another". Only words lost without a map
switch at the receiver lead here, for example words that its multi-lane layer
discards while it resynchronises on an unchanged map. Whether such a
resynchronisation is signalled to the link layer is not stated, and signalling
it would close the case as well.

next written by READ (frame_after_edf_same_number.txt). SELECT picked a new
SDF in the cycle after the previous EDF, while that EDF was in READ and next
was still unchanged, so two frames carried number 0 and the second overwrote
the first one's frame table entry. SELECT now owns next: it counts the frame
at its SDF and restores next when it withdraws a frame with no data word. The
in-flight frame then counts against the window and the ACK range. The run
pipe_next_at_read keeps the old ownership and must fail.

Cut written by READ (abort_then_replay_cut_frame.txt). A NACK for the frame in
progress came after its first data word. SELECT picked the EDF_ABORT and, in
the next cycle, the resend of the same frame, while READ was only then cutting
its length from 2 words to 1. The resend read retry word 1, which was never
written:

    Assertion failed: replay read of a word never written

SELECT now writes the cut length in the cycle in which it picks the
EDF_ABORT. The run pipe_fault_cut_at_read keeps the old stage and must fail.

## Rules for the specification

These rules come from the counterexamples and from decisions made where the
protocol was silent.

1. LINK_RESET carries a two-bit session number in two of its spare bits. An end
   advances its number at every reset of its link layer and sends it in every
   request. An answer repeats the number of the request it answers. An answer
   whose number differs from the end's current number is ignored. A step-0
   request clears the link state whatever its number.
2. The CRC-16 of a frame covers its SDF word as well as its data words.
3. The transmitter's SELECT stage owns next. It increments next when it picks
   the SDF of a first-time frame, and the frame in progress counts against the
   window and lies inside the ACK range. When it picks an EDF_ABORT for a
   first-time frame with no data word, it restores next in the same cycle,
   and READ then restores the VC's consumed credit and frees the entry.
4. When SELECT picks an EDF_ABORT for a first-time frame that has data words,
   it writes the frame table length (the words picked so far) in that cycle.
5. An ACK or NACK that moves base past replay_seq moves replay_seq to base. A
   receive-side write to replay_seq wins over SELECT's write in the same cycle,
   and a NACK aborts a frame that SELECT picked in that cycle.
6. A NACK carries E at the time it is sent.
7. An SDF inside a frame ends that frame as a framing error and starts a new
   frame. A data word beyond the frame limit is a framing error. An EDF
   outside a frame is a framing error, and an EDF_ABORT outside a frame is
   ignored.
8. A duplicate is answered with ACK(E) at its SDF, whatever follows.
9. At a frame boundary with frames waiting, ACK goes before FCT, and FCTs go
   in VC order. NACK and LINK_RESET go before either and may be inserted in a
   frame. A new frame's VC is picked round-robin among VCs with data and
   credit.
10. An ACK or NACK outside [base, next] and an FCT behind the count held are
    counted as protocol errors (they cannot occur within a session) and
    otherwise ignored.
11. Successive resets of one link layer are at least one link round trip
    apart, so that a two-bit session number cannot wrap onto an answer still
    in flight.

## Weaknesses and open points

A word upset in the retry buffer is never caught by the protocol. With the
CRC-16 computed from the words read out on a resend, as the specification
has it, the partner commits the upset word (msg_upset_crc_rebuilt, "upset
retry word committed"). With the CRC kept from the first sending, every
resend fails and the link never gets past that frame (msg_upset_crc_stored,
"traffic drains" violated). Both runs must fail and do. A rule that turns a
parity error on a resend into an EDF_ABORT and restarts the link after
repeated failures would trade the corruption for whole lost packets, but it is
not modelled. The case is retry_word_upset.txt.

The model finds no use for the second LINK_RESET step once answers carry the
session number. A one-step handshake (DONE on the step-0 answer, no wait on
P0) passes with traffic both ways and one reset, with requests repeated once
per round trip (msg_one_step) and at any time (msg_one_step_free_repeat).
Links are in order, every step-0 request clears the responder, and a
responder holds no credit until the requester, once up, sends an FCT that
follows its last request. The specification's stated reason for two steps
therefore does not hold in the model. The two steps are kept because they
cost little.

What the models leave out:

- Time. The retry timer expires only when the transmitter has nothing in
  progress and no resend pending, which assumes its period exceeds the time
  to send a window and get the ACK back. A LINK_RESET request is repeated only
  when none of the end's requests is in flight (except in the free-repeat
  runs), and an FCT refresh is sent only when the partner's count differs and
  no FCT of that VC is in flight. With timers free to fire at any time, a run
  with one fault and one reset had passed 8.8 million states when it was
  stopped at 300 s.
- Size. Faults and resets have small budgets per run (at most 3 faults, or 2
  resets), the channel holds 2 words, and traffic is 2 to 4 words. Bugs that
  need more events or longer bursts are not covered. Traffic both ways is run
  with one VC and one fault only.
- Arbitration. The QoS scheduler is reduced to round-robin, broadcast frames
  and the multi-lane layer are absent, and the CRC is ideal (an EDF matches
  exactly when the frame is unchanged).
- The pipeline model has one end, no LINK_RESET or reset, a partner that takes
  every word in order (loss appears only as NACKs and timer expiries), and the
  CRC computed at OUT from the words sent.
- Counter widths are cut to the sizes above (sequence numbers, credits and
  sessions modulo 4). Their wrap is checked at that size only.

## NACK repeated at the partner's epoch report

The message model now has the multi-lane layer's side of a lane change as
words on the channels (constant ROUNDS). A lane leaves ACTIVE at both ends
in one step. Each receiver then resynchronises, discarding every word until
an ALIGN, and each transmitter takes a new epoch and sends its change round.
The round is repeated while the partner has not switched, and a receiver
that switches sends one round back at once. An ALIGN carries the sender's
epoch and the last epoch it received. ALIGN words can be lost on their own
budget (ALIGN_LOSSES), which covers the first ALIGN of a change round in
either direction. When an end's ALIGN first reports the partner's new epoch,
the partner's link layer sends NACK(E), also with one outstanding
(NACK_AT_REPORT), as the specification's link layer now says. With ROUNDS
the other word faults are off: FAULTS counts lane changes only.

Two checks state what the rule is for, because the model has no time and
cannot see the delay itself:

- a NACK sent at the report and discarded by a receiver that has not yet
  switched to its sender's epoch is an error;
- at the first report, if the partner discarded one of this end's NACKs
  while it resynchronised and has taken none since, a NACK must be due.

Covers were added for a lost first ALIGN and for the repeated NACK on its
way to an end that discarded the NACK of the switch.

`make -C models message` ran the 18 earlier runs and six new ones, and every
run ended as expected (`24 runs as expected`, 19.5 minutes of checking and
about 33 minutes with the C compiles, on a loaded machine). The earlier runs
that pass gave the same state counts as before. The run with two lane
changes was then taken out of the Makefile (below), which leaves 23 message
runs.

| Run | Traffic | Lane changes | ALIGN losses | Variant | States | Rules fired | Time | Result |
|---|---|---|---|---|---|---|---|---|
| msg_rounds | 1 | 1 | 1 | | 1,296,518 | 4,424,976 | 64.1 s | pass |
| msg_rounds_two_vc | 3 | 1 | 1 | | 2,242,288 | 8,124,537 | 107.0 s | pass |
| msg_rounds_no_report_nack | 1 | 1 | 1 | no NACK at the report | 8,341 | 21,703 | 0.1 s | must fail, fails: NACK discarded in resynchronisation not sent again |
| msg_rounds_fault_nack_at_change | 1 | 1 | 1 | NACK at the own map change instead | 2,402 | 5,875 | 0.0 s | must fail, fails: NACK of the report discarded by a receiver not yet switched |
| msg_rounds_fault_nack_once | 1 | 1 | 1 | NACK at the report only with none outstanding | 8,936 | 23,379 | 0.2 s | must fail, fails: NACK discarded in resynchronisation not sent again |

The trace of msg_rounds_no_report_nack is the case of the specification:
after the lane change end 1 switches on end 0's round and sends its NACK,
the first ALIGN of end 1's round is lost, end 0 discards the NACK while it
resynchronises, switches on the repeat and reports end 1's epoch, and end 1
sends nothing:

    Rule "lane down" fired.
    Rule "receive word", e: 1 fired.      (end 1 switches, NACK due)
    Rule "send word", e: 1 fired.         (ALIGN, then NACK)
    Rule "lose ALIGN", e: 0 fired.
    Rule "receive word", e: 0 fired.      (NACK discarded, end 0 resynchronising)
    Rule "change round repeat", e: 1 fired.
    Rule "receive word", e: 0 fired.      (end 0 switches on the repeat)
    Rule "receive word", e: 1 fired.      (end 0's round reports end 1's epoch)
    Assertion failed: NACK discarded in resynchronisation not sent again

Runs made once and left out of the Makefile:

| Run | Setting | States | Time | Result |
|---|---|---|---|---|
| two lane changes | traffic 1, 2 lane changes, no ALIGN loss | 6,079,989 | 295.5 s | pass, too close to the 300 s limit to keep |
| traffic both ways | one 1-word packet each way, 1 change, 1 ALIGN loss | over 10 million | | stopped at 300 s, not decided |
| with a reset | traffic 1, 1 change, 1 ALIGN loss, 1 reset | over 8 million | | stopped at 300 s, not decided |

What the rounds leave out: time (so the old behaviour passes every property
of the model except the second check above, and the delay is derived in the
specification's resume budget instead), the 12-row spacing of rounds,
periodic rounds other than one that reports an epoch the partner still
waits for, lane changes at one end only, lost or corrupted words other than
ALIGN words, and resets and traffic both ways together with rounds.

## Repeat bit on the NACK of the report

In a clean lane kill the NACK sent at the partner's report reached a
transmitter that was already resending frame E and restarted it, which cost
the two-lane case its 5 us bound. The NACK of the report now carries the
repeat bit, and a transmitter takes a repeat NACK(n) as an ACK(n) when it has
selected SDF n since its last resend request (NACK obeyed, map switch or
retry timer). A NACK due for another reason when the report comes, or asked
for while the repeat waits, goes out without the bit.

In link_msg.m (constant MARKED_NACK) each frame table entry records whether
its SDF was selected since the last resend request, and every resend request
clears the records. The NACK word's `repeat` field, until now a checker-only
label, is the bit itself. The earlier runs without rounds do not keep the
records, so their state counts are unchanged.

The model has no time and cannot show the restart that the bit removes. What
it can show is that no recovery depends on a NACK that the rule ignores. With
rounds the only faults are the lane change and the loss of ALIGN words, so
after the change every lost frame must be recovered by the NACKs alone. The
constant RETRY_TIMER turns the timer off, and "traffic drains" then fails
wherever a needed NACK is ignored. Three planted variants do that:

- FAULT=9 ignores any NACK(n) that arrives while frame n is being resent (the
  transmitter refinement as first worded),
- FAULT=10 applies the selection rule to every NACK, marked or not,
- FAULT=11 keeps the mark when the switch NACK and the report NACK merge.

`make -C models message` ran the 23 message runs of the Makefile and the five
below, and every run ended as expected (`28 runs as expected`, 35 minutes with
the C compiles, on a machine shared with other runs). The earlier runs that
pass gave the same state counts as before, except msg_rounds and
msg_rounds_two_vc, which now carry the selection records.

| Run | Traffic | Timer | Variant | States | Rules fired | Time | Result |
|---|---|---|---|---|---|---|---|
| msg_rounds | 1 | on | | 1,402,338 | 4,782,744 | 72.3 s | pass |
| msg_rounds_two_vc | 3 | on | | 2,470,615 | 8,934,242 | 126.4 s | pass |
| msg_rounds_no_timer | 1 | off | | 871,080 | 2,882,725 | 42.0 s | pass |
| msg_rounds_two_vc_no_timer | 3 | off | | 1,736,653 | 6,085,551 | 96.4 s | pass |
| msg_rounds_fault_ignore_resend | 1 | off | FAULT=9 | 885,498 | 2,925,258 | 42.6 s | must fail, fails: "traffic drains" violated |
| msg_rounds_fault_ignore_unmarked | 1 | off | FAULT=10 | 742,104 | 2,471,855 | 34.7 s | must fail, fails: "traffic drains" violated |
| msg_rounds_fault_merged_mark | 1 | off | FAULT=11 | 803,804 | 2,662,072 | 40.4 s | must fail, fails: "traffic drains" violated |

All rounds runs have one lane change and one ALIGN loss. The three earlier
rounds variants (msg_rounds_no_report_nack, msg_rounds_fault_nack_at_change,
msg_rounds_fault_nack_once) still fail with their own errors. A cover requires
a marked NACK to reach a transmitter that has selected its SDF since the last
resend request, so the ignored case is reached in every passing rounds run.

The trace of msg_rounds_fault_merged_mark shows why the merge must drop the
bit. End 1 loses the first ALIGN of end 0's change round. End 0 switches on
end 1's round and resends frames 0 and 1, which end 1 discards while it
resynchronises. End 0's repeat round then switches end 1 and reports end 1's
epoch in the same round, so the switch NACK and the report NACK are one word.
With the bit kept, end 0, which has selected SDF 0 since its own switch,
ignores it, and nothing asks for frames 0 and 1 again.

Runs made once with one checker thread, outside the Makefile, all with
traffic 1, one lane change and one ALIGN loss:

| Setting | States | Time | Result |
|---|---|---|---|
| repeat bit off (every NACK obeyed), timer off | 902,631 | 67 s | pass |
| FAULT=9, timer on | 1,396,710 | 104 s | pass |
| FAULT=10, timer on | 1,269,973 | 97 s | pass |
| FAULT=11, timer on | 1,292,251 | 85 s | pass |

With the timer on, the three variants recover through it and pass, so they
are caught only by the runs with the timer off. The rule without the bit
also passes with the timer off, because obeying a NACK is always safe; the
bit is there for time, which the model does not have.

Left out as before: a second lane change before the report, traffic both
ways and resets together with rounds, and word faults other than ALIGN loss.
In particular a resend of frame E that is corrupted after the partner's
switch is not modelled. Under the old rule the report NACK could restart such
a frame by chance. Under the new one a repeat that finds SDF E selected is
ignored, so the corrupted frame waits for the retry timer whenever a NACK is
still outstanding at the receiver.
