# Broadcast in the link models

Broadcast (version 2.0) was added to both link models before its RTL. The
rules checked are those of the specification, section Broadcast: BC frames
sharing sequence numbers, window, retry buffer, frame table and retry timer
with data frames, whole-frame withdrawal of a first-time BC frame, BC credits
as a ninth class, and the receiver's rule that a BC frame has exactly two data
words. Every new constant defaults to the version 1.0 behaviour, and every
earlier run kept its outcome.

## Transmit pipeline model

A transmit BC queue (BC messages, written by the crossbar at any time) sits
beside the TX VC buffers, and first-time BC frames are selected after resends
and before first-time data frames. A BC frame is its BC word, two data words
read from the head of the queue and copied into the retry buffer, and an EDF.
The BC word consumes a BC credit and advances next, as a data SDF does. A
resend request in any cycle from the select of the BC word to the cycle
before the select of its EDF withdraws the frame: the select stage puts next
back as it selects the EDF_ABORT, and one stage later the BC credit, the frame
table entry and the retry write address go back. The message leaves the queue
when its EDF is selected. The partner commits a BC frame numbered E at its EDF
and checks that it holds two data words, the next message in order and a BC
credit.

A NACK may arrive between any two clocks, and with broadcast the retry timer,
which stands for a map switch as well, aborts the frame in progress as a NACK
does. A request therefore falls in every cycle of a BC frame, including one
with an ACK or FCT inside it. The covers of `pipe_bc` show it: withdrawal
after the BC word (12,042 hits), after one data word (10,236), after two data
words (7,368) and with a control word inside the frame (15,336).

## Message model

End 0 sends two messages and one data frame of one word on VC 0 to end 1
(TRAFFIC 4, BC 2). The receiver grants BC credits while the messages held and
the credits outstanding stay within a receive BC queue of one message (two in
`msg_bc_queue_two`), and sends the cumulative count in BC FCTs, which can be
lost like any word and which the BC turn of the FCT refresh sends again. A
BC word numbered E with no BC credit outstanding is reported as an error. A
BC frame is committed at the good EDF numbered E only with exactly two data
words, and the model checks that every message is committed once and in
order, that no BC credit is over-consumed and that the queue never
overflows, besides the existing invariants and the liveness property
"traffic drains".

## Results

The command lines of `make -C models message-runs pipeline-runs` ran five at
a time with two checker threads each, on a machine shared with other work
(load 10 to 15 on 15 cores), in 30 minutes. Times are wall and checker CPU.
The new runs:

| Run | States | Wall | Checker CPU | Result |
|---|---|---|---|---|
| msg_bc | 382,893 | 22.0 s | 33.2 s | pass |
| msg_bc_queue_two | 584,778 | 33.6 s | 51.4 s | pass |
| msg_bc_two_faults | 2,545,077 | 157.2 s | 247.7 s | pass |
| msg_bc_one_rounds | 2,870,159 | 163.2 s | 255.6 s | pass |
| msg_bc_fault_no_credit | 1,635 | 0.3 s | 0.2 s | must fail, fails: invariant "BC credit never over-consumed" failed |
| msg_bc_fault_cut_accepted | 41,042 | 1.4 s | 2.3 s | must fail, fails: BC message committed with other than two data words |
| msg_bc_fault_cut | 184,500 | 5.6 s | 10.7 s | must fail, fails: BC message lost, duplicated or reordered |
| msg_bc_fault_no_refresh | 368,275 | 21.1 s | 32.3 s | must fail, fails: liveness property "traffic drains" violated |
| msg_bc_fault_credit_kept | 384,820 | 22.4 s | 34.2 s | must fail, fails: liveness property "traffic drains" violated |
| pipe_bc_fault_cut | 10,780 | 0.7 s | 0.4 s | must fail, fails: BC frame sent with other than two data words |
| pipe_bc_fault_head_at_read | 60,467 | 1.2 s | 1.8 s | must fail, fails: BC message lost or sent twice |
| pipe_bc_fault_write_address_kept | 290,729 | 5.8 s | 9.9 s | must fail, fails: invariant "frame table length equals the words held for it" failed |
| pipe_bc | 1,477,308 | 70.0 s | 104.2 s | pass |
| pipe_bc_two_credits | 2,006,752 | 98.8 s | 145.4 s | pass |
| pipe_bc_fault_credit_kept | 1,617,876 | 110.0 s | 145.1 s | must fail, fails: liveness property "every word delivered" violated |

All 65 earlier runs gave their expected outcome (`msg_time_limit` stopped at
its limit of 6 s). Every earlier run that passes, or fails on a liveness
property, gave exactly the state count of the record of the NACK-again study
(for example `pipe` 1,076,576, `msg_two_vc` 733,086), so the new constants
and fields change nothing while BC is 0. `make -C models txpipe`, whose model is
unchanged, ended with "PASS txpipe: all three configurations pass and every
planted fault is caught". Runs that stop at their first invariant or assertion
differ in count from run to run with two threads, as before.

## Planted faults

| Run | Fault | Failure |
|---|---|---|
| pipe_bc_fault_cut | a BC frame cut on abort as a data frame is | BC frame sent with other than two data words |
| pipe_bc_fault_credit_kept | withdrawal keeps the BC credit consumed | "every word delivered" violated |
| pipe_bc_fault_head_at_read | the message leaves the queue at read of the EDF | BC message lost or sent twice |
| pipe_bc_fault_write_address_kept | withdrawal keeps the retry write address | "frame table length equals the words held for it" failed |
| msg_bc_fault_cut | a BC frame cut on abort as a data frame is | BC message lost, duplicated or reordered |
| msg_bc_fault_credit_kept | withdrawal keeps the BC credit consumed | "traffic drains" violated |
| msg_bc_fault_cut_accepted | cut as above, and the receiver commits a BC frame of any length | BC message committed with other than two data words |
| msg_bc_fault_no_credit | a BC frame starts without a BC credit | "BC credit never over-consumed" failed |
| msg_bc_fault_no_refresh | no BC FCT refresh | "traffic drains" violated |

A BC frame cut as a data frame fails in two ways. An abort after one data
word leaves a one-word frame that the receiver rejects for ever or, without
the two-word rule, commits as a 4-byte message. An abort after both data words
and before the EDF keeps the frame whole in the frame table while the message
stays at the head of the queue, so the message is committed twice. The
withdrawal rule removes both. A kept BC credit is not over-consumption: the
transmitter runs one credit short for good and broadcast stops, which the
refresh cannot repair. The queue head must move in the select stage: one
stage later, a second BC frame selected in the next cycle reads the same
message (this needs two BC credits, so the run has BC_CAP 2).

## Left out

The models hold at most two messages, one data frame (two words in the
pipeline model, one in the message model) and receive BC queues of one or two
messages. Lane-change rounds were checked with one message only: with two,
`msg_bc_rounds` explored 7.5 million states in 246 s and had not finished its
liveness pass after another 100 s (6.3 million constraints left), so it was
stopped and cut to `msg_bc_one_rounds`. Its line in this session's summary
reads "run did not finish", and `make model` no longer has it. The
limit of four first-time BC frames in a row, the broadcast enable, a version
1.0 partner, the crossbar broadcast path with its stall time and drops,
resets and link state clears with BC frames in flight, upsets of BC words in
the retry buffer and stalls of the pipeline are not modelled. The message
model runs broadcast in one direction only. The receiver's two-word rule can
be seen only against a transmitter that cuts, because the model's EDF, like
the CRC-16, already rejects a frame that lost a word on the line.

## For the specification

The models found no fault in the rules of section Broadcast. They fixed three
points that it leaves open: the message leaves the transmit BC queue in the
cycle in which the EDF is selected, the state of a withdrawn frame goes back
in the select and read stages before the next frame reads it, and the
receiver's action on a BC word numbered E without a BC credit outstanding.
