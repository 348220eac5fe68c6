# Resend pointer at the EDF in the message model

The specification (Transmitter and retry) moves the resend pointer up with
next at the EDF of a first-time frame. The transmitter of the message model
(`models/link_msg.m`) moved only next, so its resend pointer stayed on the
frame just sent. Unless that frame's ACK came back first, the model resent it
at once, before any new frame, and two first-time frames never went out back
to back. The cycle-level transmit model had found the same fault in its own
first version, where the variant `replay_behind` still keeps it and fails.
The RTL is unchanged.

## Fix

At the EDF of a first-time frame the transmitter now sets the resend pointer
to the new next. An assertion ("resend pending at the EDF of a first-time
frame") checks that the pointer equals next before the EDF. It must, because
every resend request aborts the frame in progress, so such a frame ends in an
EDF_ABORT instead. The assertion was seen to fail once on a scratch copy in
which a map switch does not abort the frame in progress (traffic 1, one
fault, 32,204 states). No state field was added.

The old behaviour made extra resends that the design does not make, which are
safe, so no property of the message model could tell the two apart. The fix
removes those resends and adds the back-to-back case, with two first-time
frames in the channel at once.

## Runs

`make -C models all` ran every message and pipeline run of the Makefile and
then `models/txpipe.sh`, one run at a time, in 46 minutes with the C
compiles, on a machine shared with other jobs (load about 13 on 15 cores).
The summary ended with `50 runs as expected`, and txpipe with `PASS txpipe:
all three configurations pass and every planted fault is caught`. No run
changed its outcome. The largest run, msg_hit_sdf_end_two_vc, took 171.9 s of
the 300 s limit.

The earlier figures come from the link protocol models record (runs without
rounds, from its first table, and rounds runs, from its repeat bit section)
and from the record of the corrupted resend of frame E (`_sdf_end` and
`msg_hit` runs). They were taken on other days under other loads, so only the
state counts compare closely. The three rounds runs that fail on an assertion
were last recorded before the selection records were added, and runs that
fail on an invariant or an assertion vary a little from one run to the next
because the two checker threads race to the first error.

| Run | States before | Time before | States after | Time after | Result |
|---|---|---|---|---|---|
| msg_two_vc | 712,730 | 40.1 s | 730,457 | 29.3 s | pass |
| msg_loss | 555,342 | 36.5 s | 560,274 | 22.3 s | pass |
| msg_reset | 1,092,811 | 71.5 s | 1,102,182 | 43.0 s | pass |
| msg_reset_free_repeat | 1,731,896 | 111.2 s | 1,741,550 | 69.4 s | pass |
| msg_reset_twice | 1,239,601 | 65.5 s | 1,242,258 | 42.6 s | pass |
| msg_two_vc_reset | 732,561 | 41.4 s | 766,275 | 29.6 s | pass |
| msg_duplex | 1,793,780 | 91.4 s | 1,900,170 | 70.5 s | pass |
| msg_two_vc_three_faults | 1,940,209 | 121.3 s | 1,943,015 | 88.8 s | pass |
| msg_one_step | 574,670 | 34.9 s | 633,366 | 25.9 s | pass |
| msg_one_step_free_repeat | 697,088 | 37.9 s | 758,481 | 31.0 s | pass |
| msg_crc_data_only | 147,595 | 4.8 s | 135,158 | 2.8 s | must fail, fails: words of one VC committed to another |
| msg_upset_crc_rebuilt | 43,130 | 1.4 s | 40,302 | 0.7 s | must fail, fails: upset retry word committed |
| msg_upset_crc_stored | 502,957 | 39.1 s | 513,579 | 27.1 s | must fail, fails: "traffic drains" violated |
| msg_fault_dup_nack | 638,059 | 39.2 s | 685,559 | 30.5 s | must fail, fails: "traffic drains" violated |
| msg_fault_session | 257,712 | 11.8 s | 259,994 | 8.9 s | must fail, fails: "traffic drains" violated |
| msg_fault_replay_ptr | 10,663 | 0.2 s | 11,080 | 0.2 s | must fail, fails: "window never exceeded" |
| msg_fault_rx_tail | 159,669 | 7.2 s | 160,499 | 6.5 s | must fail, fails: "traffic drains" violated |
| msg_fault_credit | 1,601 | 0.1 s | 1,623 | 0.0 s | must fail, fails: "credit never over-consumed" |
| msg_rounds | 1,402,338 | 72.3 s | 1,389,147 | 50.7 s | pass |
| msg_rounds_two_vc | 2,470,615 | 126.4 s | 2,443,165 | 95.7 s | pass |
| msg_rounds_no_report_nack | 8,341 | 0.1 s | 9,434 | 0.2 s | must fail, fails: NACK discarded in resynchronisation not sent again |
| msg_rounds_fault_nack_at_change | 2,402 | 0.0 s | 983 | 0.0 s | must fail, fails: NACK of the report discarded by a receiver not yet switched |
| msg_rounds_fault_nack_once | 8,936 | 0.2 s | 8,360 | 0.2 s | must fail, fails: NACK discarded in resynchronisation not sent again |
| msg_rounds_no_timer | 871,080 | 42.0 s | 457,697 | 17.9 s | pass |
| msg_rounds_two_vc_no_timer | 1,736,653 | 96.4 s | 810,957 | 30.8 s | pass |
| msg_rounds_fault_ignore_resend | 885,498 | 42.6 s | 483,976 | 18.2 s | must fail, fails: "traffic drains" violated |
| msg_rounds_fault_ignore_unmarked | 742,104 | 34.7 s | 333,774 | 13.3 s | must fail, fails: "traffic drains" violated |
| msg_rounds_fault_merged_mark | 803,804 | 40.4 s | 433,368 | 17.4 s | must fail, fails: "traffic drains" violated |
| msg_loss_sdf_end | 549,099 | 24.6 s | 554,691 | 22.3 s | pass |
| msg_two_vc_sdf_end | 708,740 | 31.5 s | 726,687 | 30.1 s | pass |
| msg_duplex_sdf_end | 1,773,758 | 72.1 s | 1,878,963 | 74.6 s | pass |
| msg_hit_no_timer | 1,444,340 | 56.4 s | 716,468 | 28.9 s | must fail, fails: "traffic drains" violated |
| msg_hit_no_timer_no_align_loss | 262,256 | 9.9 s | 112,745 | 3.8 s | must fail, fails: "traffic drains" violated |
| msg_hit | 2,342,419 | 99.1 s | 2,298,774 | 85.7 s | pass |
| msg_hit_sdf_end | 2,673,354 | 107.6 s | 2,612,473 | 102.5 s | pass |
| msg_hit_sdf_end_two_vc | 4,429,056 | 195.4 s | 4,356,590 | 171.9 s | pass |
| msg_hit_sdf_end_no_timer | 1,640,750 | 63.3 s | 877,522 | 35.3 s | must fail, fails: "traffic drains" violated |
| msg_hit_sdf_end_no_timer_no_align_loss | 286,394 | 10.1 s | 126,853 | 4.5 s | pass |
| msg_hit_sdf_end_two_vc_no_timer_no_align_loss | 534,268 | 19.6 s | 200,372 | 7.0 s | pass |
| msg_hit_sdf_end_unmarked | 2,533,720 | 97.6 s | 2,477,890 | 93.7 s | pass |
| msg_hit_sdf_end_unmarked_no_timer | 1,560,928 | 65.4 s | 839,264 | 32.9 s | pass |
| msg_hit_sdf_end_unmarked_two_vc_no_timer | 2,947,410 | 116.6 s | 1,356,056 | 56.1 s | pass |
| msg_hit_unmarked_no_timer | 1,399,208 | 51.4 s | 694,817 | 26.7 s | must fail, fails: "traffic drains" violated |
| msg_hit_on_sdf_no_timer | 1,656,306 | 62.8 s | 907,178 | 35.2 s | must fail, fails: "traffic drains" violated |
| msg_hit_fault_end_next_sdf | 1,554,066 | 59.0 s | 831,964 | 35.5 s | must fail, fails: "traffic drains" violated |
| msg_hit_fault_end_next_sdf_no_align_loss | 282,008 | 10.0 s | 129,959 | 4.8 s | must fail, fails: "traffic drains" violated |
| pipe | 1,076,576 | 43.3 s | 1,076,576 | 38.3 s | pass |
| pipe_next_at_read | 18,470 | 0.2 s | 6,337 | 0.1 s | must fail, fails: "every frame in the window has its table entry" |
| pipe_fault_cut_at_read | 27,672 | 0.4 s | 34,969 | 0.5 s | must fail, fails: replay read of a word never written |
| pipe_fault_replay_ptr | 8,434 | 0.1 s | 8,809 | 0.1 s | must fail, fails: "window never exceeded" |

The pipeline models are unchanged and were run because they belong to the
suite. pipe gave the same state count, and the txpipe runs gave the state
counts of the cycle-level transmit model record (clean 293,844, clear 185,716,
window3 601,396).

Passing runs without rounds grew by up to 10% (msg_one_step), because two
first-time frames can now be in flight together. Rounds runs without the timer
shrank by about half, because the unrequested resends had been their largest
source of states. With the timer on, its own resends cover much of the same
ground, and those runs shrank by 1% to 2%.

## Counterexample of msg_hit_no_timer_no_align_loss

The earlier trace of this run needed one of the unrequested resends. The new
one does not. The lane goes down while end 0 sends frame 0 (2 words) for the
first time, after end 1 has taken its SDF and first data word. End 1 switches
on end 0's round, discards the frame and makes its switch NACK(0) due and
outstanding. End 0 ends frame 0 with its EDF, which end 1 drops outside a
frame, and starts frame 1 at once. End 0 then switches on end 1's round,
aborts frame 1 after its data word, obeys the switch NACK(0) and resends from
frame 0. End 0's answer round reports end 1's epoch, so end 1 makes the
marked NACK(0) due. A data word of the resend of frame 0 is hit, and end 1
drops the frame without a NACK because one is outstanding. The marked NACK(0)
reaches end 0 after it has selected SDF 0 and is taken as an ACK, so frame 0
waits for the retry timer. This is the case of design review row NR-8, as
before.

## Left out

What the message model leaves out is unchanged by this fix. It has no time, a
window of 2 and a channel of 2 words, one lane change, one ALIGN loss and one
hit per rounds run, traffic one way with rounds, and no resets together with
rounds. A CRC error at the EDF of a resend is still modelled as a hit on a
data word, and no hit falls on a frame other than E. No run of the message
model fails on the old behaviour, because the extra resends are safe. Only
the cycle-level transmit model checks that a resend pass neither skips nor
repeats a frame.
