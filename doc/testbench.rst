Top-level testbench
===================

The top-level testbench (``tb/top/tb_top.sv``) drives ``router_top`` at its
pins. Each of the three ports is joined to its own link-partner model, written
in C++ and called through DPI (``tb/partner``), which implements the lane,
multi-lane and link layers of the specification bit for bit. The testbench
also plays the SPI host and the oscillator, and a scoreboard follows every
packet from the partner that sent it to the partner that receives it. It is
built by ``tb/top/build.sh`` with Verilator and run by ``tb/top/run.sh``,
one scenario per simulator process, ``TB_JOBS`` of them side by side.


Partner model
-------------

Time base
~~~~~~~~~

``partner_port`` calls the model once per bit time of its own transmitter and
drives four lanes and a forwarded clock edge aligned with the data. The bit
time follows the partner's own clock, which can be set off nominal and made to
drift (within 100 ppm). The lane, multi-lane and link layers of the model act
once per word time (40 bit times, 66.7 ns), not once per clk_core cycle.

The receive side samples every lane in the centre of its bit, half a bit after
each edge of the router's forwarded clock. When no edge has arrived for 64 bit
times the model takes the clock as lost, every lane as out of signal and its
link as disconnected.

Layers
~~~~~~

=============== ==============================================================
Layer           What the model does
=============== ==============================================================
Lane            8b/10b coding with running disparity, comma alignment, the
                error counter and burst rule, loss of signal and sync, and the
                lane init states of the specification
Multi-lane      striping over the lane map, change, repeat, periodic and
                report rounds with their 12-row gap, deskew, the switch and
                resynchronisation rules and the 8-word limit on a held ALIGN
Link            framing, CRC-8 and CRC-16, go-back-N retry with a window of
                24 frames, the receiver event table, credits with FCT refresh,
                ACK and FCT coalescing, the two-step LINK_RESET with sessions
Traffic         packets of a fixed or random length on chosen VCs, with the
                permutation, uniform and single-VC patterns, at full rate or
                at a set rate
Loopback        packets received on one VC sent back on another, and packets
                of a VC captured outside the scoreboard
=============== ==============================================================

The model follows the receiver event table of the specification. A frame is
judged by the number in its SDF. A duplicate makes ACK(E) due at its SDF,
every time, whatever follows up to its EDF, and a frame numbered otherwise
gets NACK(E) there unless one is outstanding. A switch of its receive map
discards the frame in progress, sends NACK(E) at once and resends from base.
Its multi-lane transmitter signals the link layer when the router's ALIGN
words first report the partner's current transmit epoch after a change, and
the link layer then sends NACK(E) again, even if one is outstanding, with
the repeat bit set unless a NACK for another reason was still waiting. That
report is taken from the rounds that the model's own receiver consumes, as
the router takes it. A repeat NACK(n) that reaches the model after it has
selected SDF n since its last resend request is taken as an ACK(n) and
counted (``repeat_nacks_ignored``), and every other NACK is obeyed. When its receiver switches to a new epoch the model
sends one round without changing its map or epoch, 12 rows after the last
round at the earliest.

Loopback and capture
~~~~~~~~~~~~~~~~~~~~

The ``loopback`` key makes a partner send back every packet that it receives
on one VC (the index) on another VC (the value), unchanged and in the order
received. The packets join the partner's own transmit queue of that VC and
leave under its usual credit, framing and retry rules. While that queue holds
700 words or more, the received packets stay in the partner's RX VC buffer,
so the partner grants no more credit on the first VC and the router's sender
waits for room. ``loop_plant`` flips one bit (the value) of one word (the
index) of the next looped packet before it is queued, so the frame's CRC-16
is taken over the altered word and the router's link layer commits it. With
``capture`` set on a VC, the partner counts the packets of that VC and folds
their words, in order, into a 32-bit FNV-1a hash instead of passing them to
the scoreboard. Looped and captured packets are not scoreboard packets.

The loopback was chosen over a partner that generates self-test packets
itself. With the loopback, each port's own generator drives the stream, which
crosses the transmit direction of the link, meets the partner's credit and
retry, and comes back through the receive direction to the port's checker and
on through the crossbar. That covers the generator's room keeping against a
real link, both directions of the link and the checker in one stream. A
partner-side generator would reach only the receive direction and the
checker. Its one gain, a second reading of the packet format, is covered
because the testbench checks every generator word against its own model of
the format (tag, length, PRBS-31 and zero padding), and the checker must
accept that stream without an error while it flags each planted word.

Scoreboard
~~~~~~~~~~

Every packet carries its source port, source VC, destination and a sequence
number per flow in its first two payload words, and a PRBS-31 payload seeded
from them, so the receiving partner rebuilds the whole packet and compares it.
A packet that arrives out of order, twice, corrupted, misrouted or never is an
error. A packet may be lost only if it left its partner before a loss window
of its source or destination port closed. A window opens when a partner's
link layer clears and closes when it is up again, and for the destination
port a margin of 5 us is added, because the router comes up a little after
the partner.

A port of the router without an active lane has a window of its own, which
covers only packets routed to that port. The crossbar discards such a packet
when it finds no room (see the crossbar section of the specification), and
the link layers need not clear, as after a receive reset whose lanes return
within the port-down timeout. At the end of a run the packets lost in these
windows alone must not outnumber the port's DISCARD_COUNT.


Faults
------

Faults are set with ``partner_set`` on one port, and on one lane where the
key takes an index. Faults in the router-to-partner direction are injected at
the partner's receiver. Flips and bursts are applied to the decoded symbol,
which has the effect of the same bit errors on the line, because the
receiver in sync looks for commas only at symbol boundaries.

====================== ================================================================
Key                    Fault
====================== ================================================================
kill                   transmit lane held low from now on (0 restores it)
burst                  the next n data characters sent replaced by an invalid code
flip_idle, flip_data   one bit flipped in byte 1 of the next n IDLE or data words sent
flip_change_align      one bit flipped in byte 1 of the first ALIGN of the next n
                       change rounds sent
flip_report_align      one bit flipped in byte 1 of the ALIGN of the next n answer rounds
                       sent, the rounds that report a new epoch received
skew_bits              transmit lane delayed by n bit times
clock_stop             forwarded clock and lanes stopped (0 restarts them)
rx_kill                receive lane taken as constant low
rx_burst               the next n data characters received replaced by an invalid code
rx_flip_idle,          one bit flipped in byte 1 of the next n IDLE or data words
rx_flip_data           received
rx_flip_change_align   one bit flipped in byte 1 of the next n ALIGN words received
                       with a new epoch on that lane, the first of a change round
rx_skew_bits           receive lane delayed by n bit times, set before the lanes start
rx_clock_stop          edges of the router's forwarded clock ignored (0 takes them again)
corrupt_data           one data word altered in each of the next n first-time frames on
                       the VC given as index, after the frame's CRC-16 was taken
corrupt_edf            the EDF of each of the next n first-time frames on the VC altered
                       after its CRC-8 was taken
corrupt_inserted       the next n ACK or FCT words sent inside a first-time frame on the
                       VC altered after their CRC-8 was taken
corrupt_recompute      the CRC-16 of a frame taken over its altered data word (1)
corrupt_resend         the EDF of each of the next n whole resends of the router's E, sent
                       after the partner's next switch, with an invalid symbol
rx_corrupt_resend      the EDF of each of the next n whole frames numbered E received after
                       the partner's next switch whose SDF came while its NACK was
                       outstanding, taken as an erroneous word
rx_corrupt_resend_data as rx_corrupt_resend, the first data word of each of the next n
                       such frames, whole or aborted later
rx_nack_until_commit   the partner's receiver keeps its NACK outstanding until a commit,
                       as before the rule that SDF E ends it (1), for a negative case
hold_started           the lane leaves ACTIVE and stays in STARTED, sending INIT1 with its
                       init timeout stopped, as a lane that trains (0 lets it go on)
====================== ================================================================

A flipped bit is one of the first four bits of the symbol. The receiver
prefers a bit that makes the decoder flag that symbol, so that the word
itself is the erroneous one, and never one that makes a comma. An invalid
code keeps the disparity of the original, so that a burst of n gives n
symbol errors.

The corrupt keys act in the partner's link layer on the word as it leaves
for the multi-lane layer. The lane codes the altered byte as a valid symbol
with the right running disparity, so only a CRC can catch the fault. A data
word has one bit flipped, and the word and bit move on with each fault. A
control word has one bit of byte 1, 2 or 3 flipped in turn, and its K
character is kept. An EDF flipped in byte 3 keeps its CRC-16, and an ACK or
FCT is not covered by the CRC-16, so these faults are caught by the CRC-8
alone. An armed fault waits for a first-time frame on its VC while no
corrupted frame of the port is unacknowledged, so that the router judges
each corrupted frame as the one it expects next and must count each once.
The retry store keeps the frame as it was before the fault, and the resend
is good. With ``corrupt_recompute`` only byte 3 of the data word is flipped,
so that a header keeps its length.

The two resend keys hit the frame that recovery after a lane loss depends
on. ``corrupt_resend`` takes the router's next expected number from the
testbench and codes one byte of the EDF with an invalid 6b block, or else
with one flipped bit that the decoder flags. ``rx_corrupt_resend`` acts on
the word as the partner's multi-lane layer hands it to the link layer, with
the effect of a symbol error on the EDF. A copy aborted before its EDF is
not hit, so the fault lands on a copy that went out whole.
``rx_corrupt_resend_data`` takes the first data word instead, so that a
copy aborted after its SDF can still be hit.


Mirror scenarios
~~~~~~~~~~~~~~~~

Each mirror scenario repeats a partner-to-router fault case with the fault at
the partner's receiver, and applies the same checks.

==================== ================================================================
Scenario             Fault at the partner's receiver
==================== ================================================================
mirror_bit_errors    one flipped IDLE, one flipped data word, then lane 3 of port 0
                     cut with the router's first change ALIGN on lane 0 lost
mirror_burst255      255 invalid symbols on lane 1 of port 0: no burst
mirror_burst256      256 invalid symbols: one burst and one lane exit at each end
mirror_lanekill      lanes cut and restored, 4 to 3 to 2 lanes, on ports 0 and 2,
                     with 16 symbols of skew on port 2
mirror_skew16        16 symbols of skew on every port, rates, then a lane cut
mirror_clockstop     port 2's forwarded clock stopped for 5 and 150 us
neg_mirror           the same checks on bad inputs, each of which must fail
==================== ================================================================

The lane cuts of ``mirror_lanekill`` start after 250 us of traffic. Early in
a run whole packets complete in bursts, and the router can have nothing to
send to a port for several microseconds, which would be measured as resume
time.


Word faults
~~~~~~~~~~~

==================== ================================================================
Scenario             Faults at the partner's link transmitter
==================== ================================================================
crc_errors           under the uniform load at full rate, four rounds on every port of
                     a corrupted data word, EDF, and ACK or FCT inside a frame, each
                     on a VC of its own, 12 faults per port over all eight VCs
neg_crc_errors       four corrupted data words on port 0 with the CRC-16 taken over
                     the altered word, which the router commits
==================== ================================================================

Each round waits up to 1,000 us for its faults to land and for their frames
to be acknowledged. A fault that has found no frame by then is disarmed and
counts as missing. For each port, CRC_ERRORS and NACKS_SENT must rise by
exactly the number of words that the partner corrupted. The partner must
have received as many NACKs and resent every corrupted frame, and neither
end's retry timer may expire. The interface reference (Protected copy,
routing table and trace) gives no trace code for a CRC error, so the event
check of each port requires the trace to hold none of that port's entries,
and every lane counter to stay still, SYMBOL_ERRORS included. After the
faults the rate over 400 us must reach 1.6 Gb/s in both directions of every
port, no lane or link may have restarted, and the scoreboard must find no
packet lost, duplicated, reordered or corrupted.

In ``neg_crc_errors`` the router commits the altered frames. The CRC count,
the NACK and resend check, the event check of port 0 and the scoreboard must
fail, and the run script passes the case only when exactly these four do.


Broadcast faults
~~~~~~~~~~~~~~~~

These scenarios run with broadcast enabled at every port and every partner,
and end with the broadcast scoreboard: each copy arrives once and in the
order of its source, and a copy that never arrives is counted in its port's
BC_DROPPED or falls in a loss window of the scoreboard. Latency is the
partner model's, from the EDF of the message's BC frame at the source
partner's pins to the BC word of the copy at the receiving partner. Each
figure is checked against the fault-free bound of the specification
(Broadcast, Latency) plus the figure derived there for the fault.

==================== ================================================================
Scenario             What it does
==================== ================================================================
bc_faults            resend requests on every word of a BC frame (below); one
                     message of partner 0 with each word of its own BC frame
                     corrupted, and with the data frame ahead of it corrupted;
                     the BC FCT that returns eight credits lost; a lane lost on
                     the link into the router (port 0) and on one out of it
                     (port 1), with four messages one microsecond apart from
                     the loss; on four lanes and again on three
bc_stall             every lane of port 2 cut with its clock running, then
                     partner 1 withholding its BC credit, each with a message
                     from every partner every 12 us
bc_reset_<kind>      each reset of the reset cases (pin, core, rx, port, lane)
                     alone, with a message from every partner every 3 us and a
                     transfer in the first cycle after the reset ends
neg_bc_faults        the new checks on bad inputs, each of which must fail
==================== ================================================================

For the review finding BR-1 every partner keeps its BC queue full while
NACKs and map switches are made, so that every output sends BC frames back
to back. Data traffic is stopped meanwhile. Under a flood the transmit BC
queue holds messages while data frames take their share of the line, so a
packet that enters after a queued message can leave before it, which the
scoreboard would count as an overtaken message. NACKs come from data words
flipped on their way into a partner, and map switches from a lane cut and
restored at every partner's transmitter or receiver. Back to back BC frames
are acknowledged too often for the retry timer to expire, so retry timeouts
come from RETRY_TIMEOUT set below the round trip, 37 to 100 cycles, with a
message every microsecond from each partner beside data at 0.4 Gb/s per
port. Each kind runs until it has been taken at each of the four words of
first-time BC frames, or until its time limit. A monitor on each link
transmitter classes every resend request by the words of the first-time BC
frame selected when it is taken: the BC word, either data word, or the EDF.
A request up to the second data word must end the frame with an EDF_ABORT,
and the next first-time BC frame must carry the same message. A request in
the EDF's cycle must find the frame complete.

A second monitor classes each map-switch request taken during a first-time
BC frame by the word that was due, which the transmitter's count of the
frame's issued data words gives (``frame_issued`` in ``link_tx``): the
first data word, the second data word or the EDF. The cycle in which the
EDF is itself selected is counted apart, and so are requests in the BC
word's cycle or with the EDF_ABORT already due. ``bc_faults_br1_switch_due``
passes when each of the three words was due at 10 requests or more, no
request fell in the EDF's cycle, and every frame with such a request ended
with an EDF_ABORT and was followed by a first-time BC frame with the same
sequence number, retry write address and message. The switch part of the
sweep runs until both switch checks are covered or for 2,000 us, so it
takes the whole 2,000 us while the EDF's cycle stays empty.

The minimum of 10 comes from the smallest class seen so far, 23 requests
with the EDF due over the 2,000 us sweep (the other runs gave 28 and 38
there). Requests land on the words of the frame at random phases of the
lane cuts, so a class with a mean of 23 falls below 10 with a probability
of about 0.1%. A class that only a chance hit or two reaches fails.

================================ ====================== ==============
Check                            Fault                  Bound
================================ ====================== ==============
bc_faults_corrupt_4_lanes_*      a corrupted frame      5.00 us
bc_faults_corrupt_3_lanes_*      a corrupted frame      5.74 us
bc_faults_fct_lost_4_lanes       a lost BC FCT          38.08 us
bc_faults_lane_lost_4_lanes_*    a lane declared failed 6.51 us
bc_faults_lane_lost_3_lanes_*    a lane declared failed 7.66 us
bc_stall_*_others                none between the       2.08 us
                                 other two ports
bc_stall_credit_wait             a port without room    102.08 us
================================ ====================== ==============

In ``bc_stall`` PORT_DOWN_TIMEOUT is raised to 100 us while port 2 has no
lane, so that the port stays connected. Its transmit BC queue fills, and
every later copy for it must be dropped at once, counted and traced as code
0x22, while ports 0 and 1 keep the fault-free bound. Under the withheld
credit the worst latency between ports 0 and 2 over the first 220 us must
lie above the fault-free bound and within it plus the stall time of 100 us.
In the 100 us after that every copy for port 1 must be dropped, counted and
traced, and ports 0 and 2 must keep the fault-free bound. A lane reset must
lose no message, and a port reset must count the messages it drops in the
port's BC_DROPPED.

In ``neg_bc_faults`` the request sweep runs without requests, with map
switches alone and every request with the EDF due counted in the EDF's
cycle as well, with the EDF cycle taken as one that withdraws the frame,
and with another message expected after a withdrawal. The switch sweep
runs before the others turn data traffic on, so that a BC frame is the
next new frame after each withdrawal. The latency cases (a corrupted frame
ahead, the lost BC FCT and the lane lost on the link out of the router) run
against the fault-free bound alone, the reset count is read without a
reset, and the stall drops are looked for on the wrong port. The run script
passes the case only when exactly these checks fail.


The run of these scenarios on the testbench of this subsection gave the
figures below (worst latency of the copies that met the fault, ports 1 and 2
for a fault at partner 0, port 1 for a fault on the link out of the router).

=================================== ========================== =========
Check                               Figure                     Result
=================================== ========================== =========
bc_faults_br1_nack                  requests at the BC word,   pass
                                    data words and EDF: 41,
                                    47, 31, 20
bc_faults_br1_timer                 2, 4, 3, 3                 pass
bc_faults_br1_switch                37, 35, 28, 0              fail
bc_faults_br1_withdraw              228 frames withdrawn, each pass
                                    message sent again next
bc_faults_br1_switch_due            first data word, second    pass
                                    data word and EDF due 53,
                                    31, 38 (at least 10), EDF
                                    cycle 0, 122 frames
                                    withdrawn and sent again
bc_faults_corrupt_4_lanes_*         1.68 to 3.35 us (5.00)     pass
bc_faults_corrupt_3_lanes_*         2.42 to 4.22 us (5.74)     pass
bc_faults_fct_lost_4_lanes          16.08 us (38.08)           pass
bc_faults_lane_lost_4_lanes_*       1.68 and 2.75 us (6.51)    pass
bc_faults_lane_lost_3_lanes_*       1.42 and 3.48 us (7.66)    pass
bc_faults_bc_scoreboard             51,246 copies, no error    pass
bc_stall_lanes_others               1.62 us (2.08)             pass
bc_stall_lanes_dropped              14 dropped, 6 traced       pass
bc_stall_credit_wait                97.75 us (102.08)          pass
bc_stall_credit_others              1.88 us (2.08)             pass
bc_stall_credit_dropped             39 dropped, 39 traced      pass
bc_reset_<kind>                     every check of the five    pass
                                    resets; port reset 3
                                    dropped, lane reset none
neg_bc_faults                       the 14 planted checks      pass
                                    failed, no other
=================================== ========================== =========

The rows of ``bc_faults_br1_switch_due`` and ``neg_bc_faults`` come from a
later run of the same scenarios (``runs/2026-12-25-br1-switch``), in which
the other request checks gave NACKs 40, 64, 58, 28, the retry timer 1, 2,
1, 2, map switches 53, 31, 38, 0 and 288 frames withdrawn. Its map-switch
counts by the word due equal those of ``bc_faults_br1_switch`` at the BC
word and the two data words, because no switch came with the EDF_ABORT
already due. With the planted count, ``neg_bc_br1_due_switch_due`` saw 35
requests in the EDF's cycle and failed, while ``neg_bc_br1_due_withdraw``
passed on its 221 frames.

None of the 100 map switches taken inside first-time BC frames over the
2,000 us sweep fell in the cycle in which the frame's EDF was selected, and
none can. The receiver requests NACK(E) in the same cycle as the resend of a
switch, and the select stage takes a NACK request ahead of every frame word.
A switch that finds the EDF due is therefore counted at the second data
word, and its frame ends with an EDF_ABORT after the NACK, which
``bc_faults_br1_withdraw`` checks. The unit proof ``link_switch_proof``
shows this on the link layer with every input free
(``runs/2026-12-25-br1-switch``). ``bc_faults_br1_switch`` keeps its
expectation and stays a listed miss. The EDF case of a request is reached
at the top level by NACKs and the retry timer only.

The lane losses on the link into the router stayed below the fault-free
bound, because partner 0 holds its messages while its own map changes and a
message enters the router only when its EDF leaves the pins. The lost BC
FCT waits for the BC turn of the FCT refresh from wherever that turn stands,
so its figure varied from 2.5 to 29.5 us between runs.

Self-test
~~~~~~~~~

``selftest`` has two phases. In the first, port 2 is looped onto itself at
its pins. Its generator's packets come back to its own checker, the crossbar
discards them for their invalid route, and one word of a packet that waits in
its RX VC buffer is upset. Ports 0 and 1 send their generators' packets to
partners that withhold credit on VC 5 or hold what arrives, and generator_busy
is checked while the link stalls, goes down and is reset.

In the second phase port 2 is taken off its pins and joined to its partner,
and every partner loops VC 5 back on VC 6. Each generator sends on VC 5
(64 bytes on port 0, 257 on port 1 and 2,044 on port 2), and each checker
watches VC 6. The routing table sends the checked packets of port p on to VC 7
of port p + 1 (modulo 3), whose partner captures them. Every partner sends
ordinary traffic at 0.6 Gb/s on VCs 0 to 4 under the uniform pattern. After
100 us each partner in turn flips bit 9 of word 3 of one looped packet.

============================ ==================================================================
Check                        Condition
============================ ==================================================================
selftest_loop_p<p>_plant     SELFTEST_ERRORS of port p rises by exactly 1 and that of no other
                             port moves, EVENTS bit 7 is set, and neither TRACE_LEVEL nor
                             CRC_ERRORS of port p moves and EVENTS bit 4 stays clear
selftest_loop_p<p>_arrival   the words at the checker's input equal the generator's words in
                             order, except the planted word, which differs in bit 9 alone;
                             the partner's count and hash of what it sent back agree
selftest_loop_p<p>_counts    SELFTEST_PACKETS equals the packets that the checker's input
                             carried and its packet strobes, SELFTEST_ERRORS is 1, and its
                             strobe follows the altered word within 0.1 us
selftest_loop_p<p>_forwarded the capture of VC 7 at the next partner equals the checked stream
                             in packets, words and hash, with no invalid-route discard at p
                             and no discard at the next port
selftest_loop_p<p>_generator the generator's words in this phase follow the packet format
selftest_loop_drained        bit 31 clear on every port and every loop drained after the
                             generators stop
============================ ==================================================================

The interface reference (Port registers) gives SELFTEST_ERRORS the EVENTS
bit 7 and no trace code, so the plant check requires no trace entry. The
trace is full by then, from the discards of the first phase, and is not read
empty, because that would take 12 ms of SPI reads. An entry added in the plant
window would therefore raise TRACE_LEVEL or set EVENTS bit 4 again after it
was cleared. CRC_ERRORS stays still because the partner alters the word before
its CRC, so the checker alone can find it.

Each of these checks fails under one of four planted variants, set with
``+selftest_fault``.

===================== ============================================== ==========================================
Variant               Bad input                                      Checks that fail
===================== ============================================== ==========================================
no_loop_plant         no word altered in the loops                   plant, arrival and counts of every port
loop_wrong_route      port 0's checked packets routed to VC 6 of     selftest_loop_p0_forwarded,
                      port 1 instead of VC 7                         selftest_loop_drained, the scoreboard
loop_traced_event     a lane reset of port 0 in its plant window     selftest_loop_p0_plant
loop_length_off       port 1's length expected one byte short        selftest_loop_p1_generator
===================== ============================================== ==========================================

Double faults
~~~~~~~~~~~~~

Each scenario cuts lane 3 of port 0 after 250 us of the permutation load,
with the kill at the partner's transmitter (the router declares first) or
at its receiver (the partner declares first), and aims a second fault at
one step of the recovery (review rows NR-4, NR-5, NR-6 and NR-8 of the
design review).
A watch of 60 us, 90 us for the answer round, records the router's rounds,
SDFs, NACKs, resend requests and retry timeouts and the partner's figures.
Resume is measured as in the lane-kill cases and judged against 5 us.

======================= ======== ================================================================
Scenario                Row      Second fault and the checks that it met its step
======================= ======== ================================================================
answer_round_lost       NR-4     kill at the partner's receiver; every ALIGN of the partner's
                                 answer round flipped. The partner sent one answer round, and
                                 the router strobed the report only with the partner's next
                                 round, a periodic one at least 1,000 rows later, with no
                                 repeat or answer round between and its own change round
                                 repeated meanwhile
change_aligns_lost      NR-5     both kill directions; the first change ALIGN on lane 0 lost at
                                 both ends. One ALIGN flipped each way, and each end switched
                                 only after at least one repeat of the other's change round
resend_corrupted        NR-6     both kill directions; ``corrupt_resend``. The partner's EDF hit
                                 came after the router's switch. With the router declaring
                                 first, the SDF of that copy was the first SDF numbered E at the
                                 router since its switch and found the switch NACK outstanding.
                                 With the partner first, the case does not arise (below): the
                                 one earlier SDF numbered E found the switch NACK outstanding
                                 and its copy ended in an EDF_ABORT with no data word, and the
                                 copy hit found no NACK outstanding. In both, no other unmarked
                                 NACK was sent and nothing was committed before the error. The
                                 router found no NACK outstanding at the error and sent an
                                 unmarked NACK(E), and the partner resent frame E, which the
                                 router committed with no retry timeout at either end
resend_corrupted_marked NR-8     both kill directions; ``rx_corrupt_resend`` with the router
                                 declaring first, ``rx_corrupt_resend_data`` with the partner
                                 first. The copy hit was a resend selected after the router's
                                 last resend request and the first SDF numbered E since the
                                 router's change round, and the partner committed nothing
                                 between its switch and the fault. The partner's answer, its
                                 first NACK word after the fault, reached the router as an
                                 unmarked NACK(E) and was obeyed, and the router resent frame E,
                                 which the partner committed with no retry timeout at either end
neg_double_faults                the same checks on the bad inputs of the next table
======================= ======== ================================================================

Every cut lane must return, and the event check, the scoreboard and the
no-loss check of the scenario close it. The run script passes
``neg_double_faults`` only when exactly the twenty-one checks below fail.

================== ================================================ =================================
Case               Bad input                                        Checks that must fail
================== ================================================ =================================
neg_answer_round   flips disarmed                                   neg_answer_round_answer_lost,
                                                                    neg_answer_round_periodic_report
neg_change_aligns  flips disarmed                                   neg_change_aligns_flipped,
                                                                    neg_change_aligns_repeats
neg_resend         ``corrupt_edf`` on the next first-time frame     neg_resend_corrupted,
                   of VC 0                                          neg_resend_nack, neg_resend_resend
neg_resend_rule    ``corrupt_resend`` with ``sdf_expected`` and     neg_resend_rule_nack,
                   ``nack_again`` of the router's receiver held     neg_resend_rule_resend,
                   low, so that SDF E no longer ends its NACK and   neg_resend_rule_into_router
                   no NACK is sent again
neg_marked         ``rx_flip_data`` on lane 1                       neg_marked_corrupted,
                                                                    neg_marked_nack, neg_marked_resend
neg_resend_rule_rx as ``neg_resend_rule``, the partner declaring    neg_resend_rule_rx_corrupted,
                   first                                            neg_resend_rule_rx_nack,
                                                                    neg_resend_rule_rx_resend,
                                                                    neg_resend_rule_rx_into_router
neg_marked_rule_rx ``rx_corrupt_resend_data`` with the partner      neg_marked_rule_rx_nack,
                   declaring first and its receiver held to the     neg_marked_rule_rx_resend
                   earlier rule (``rx_nack_until_commit``)
(restore)          lane 3 left cut                                  neg_double_restore
(no loss)          a port reset that loses packets                  neg_double_faults_no_loss
================== ================================================ =================================

In ``neg_resend`` and ``neg_marked`` the nack and resend checks fail because
no corrupted copy is found. ``neg_resend_rule`` shows them failing on a copy
that was found, where the router keeps the switch NACK outstanding and frame E
waits for the partner's retry timer. Either rule alone recovers the copy, so
both are held off. It runs first, so that its kill meets
the same traffic as the kill of ``resend_corrupted`` and the copy hit is the
first since the router's switch.

``neg_resend_rule_rx`` fails its corrupted check too, because under the
earlier rule the first copy's SDF leaves the switch NACK outstanding, so the
copy hit finds it, and frame E then waits for the partner's retry timer. In
``neg_marked_rule_rx`` the partner sends no NACK for the hit, and the first
NACK word it sends after the fault is the marked one of its report, which
the router takes as an ACK. The switch NACK, which left the partner before
the fault, reaches the router after it and is obeyed, so a check that took
the first unmarked NACK after the fault would pass on this input. The
answer is therefore found by its place among the partner's NACK words since
its change round, which the router receives in order after its own switch.

With the partner declaring first, the receiver of the case switches before
the end that resends. That end's resend of E at its own switch is then the
copy whose SDF finds the receiver's switch NACK outstanding and ends it, and
the switch NACK, which follows the receiver's change round, reaches the
resending end a few rows later and aborts that copy before its EDF. The next
copy finds no NACK outstanding. In ``resend_corrupted_marked`` the router's
first copy carried about 33 data words before its EDF_ABORT reached the
partner, so the partner takes the first of them as erroneous, and its NACK
restarts the copy that the switch NACK started (review row NE-7). In
``resend_corrupted`` the partner's first copy carried no data word: its SDF
took the last slot of a row, the next row was the partner's answer round,
and the row after that carried the EDF_ABORT. No word of that copy but its
SDF can be hit, and a hit on the SDF is the case of review row NE-8, so the
case of NR-6 does not arise in that direction. The EDF of the next copy is
hit instead, and the corrupted check fails if the earlier copy carries a data
word. Note that in ``neg_marked_rule_rx`` frame E does not wait for the retry
timer under the earlier rule, because the switch NACK already restarts the
copy hit, so with the partner declaring first the rule of NR-8 costs one
NACK and one restart instead of saving a timeout.

In every run of these scenarios each end sent its report as a marked NACK
of its own. The cut lane carries INIT1 in the row of the other end's change
round, so a receiver switches only once its own lane has left ACTIVE, and
its own change round had left by then or left in the same cycle, carrying
no report. The case of NR-6 then meets a marked NACK that the resending end
takes as an ACK, and ``resend_corrupted`` is the mirror of
``resend_corrupted_marked``, with the router as the receiver.


Figures
-------

Rates
~~~~~

A rate counts the payload bytes in the data words of the frames committed by
the receiving link layer, over the measuring window. The header word of a
packet carries none, and its last word carries the remainder of its length.
The rate into a port is counted at the router's receiver. The partner keeps
every frame it has sent until it is acknowledged, and the testbench passes it
each step of the router's next expected number, so the partner adds the
payload of the frame that the step committed. The rate out of a port is
counted at the partner's receiver.

Words are counted whole, but a frame is committed at its EDF. At the start of
the window the receiver may hold part of a frame that it commits inside the
window, which counts words received before the window, and at the end part of
a frame that it commits after the window, whose words are missing. The error
therefore lies between minus the payload of the frame in progress at the end
and plus that of the frame in progress at the start. The bound printed beside
each figure is the larger of the two, rounded up. For the rate into a port it
is the payload of the frame the router expects next, as held by the partner,
and for the rate out 4 bytes per data word of the frame the partner has in
progress. A frame carries at most 64 data words, so the bound never exceeds
256 bytes, which is 0.001 Gb/s over the 2,000 us window, below 0.1% of the
target.

Every window is 2,000 us. Under the uniform pattern the rate a port gets
varies over a few hundred microseconds with the destinations drawn: with
the testbench of 387b467, rate65 uniform on four lanes gave 1.552 Gb/s on
one port over 200 us and 1.626 Gb/s over 1,000 us. A shorter window can be
asked for with ``+rate_window_us`` for a quick look; its figures do not
count as rates.

Each pattern starts from an empty router. Traffic is stopped, and the next
pattern starts only when every packet sent has been received (the check
named after the case with ``_start``, within 2,000 us). Otherwise the
packets still queued at the partners and in the RX VC buffers, several
hundred microseconds of a three-lane line, would carry the destinations of
the pattern before into the window.

``make rates`` runs the eight rate scenarios into their own log folder, and
``scripts/rate_table.py`` tables the lowest figure of each case beside its
bound and fails on a missing log, an unparsed figure or a miss.

Resume
~~~~~~

Each end's resume after a lane loss is timed from the router's own
declaration (its lane leaving ACTIVE) to the first frame that end commits
after its own receive map has switched. When the lane is cut at the
partner's receiver, the partner declares first and its change round can
reach the router before the router declares. The router's switch then counts
from the start of the watch, and a frame it commits before its own
declaration gives a negative resume into the router.

``lanekill``, ``mirror_lanekill`` and ``reset_lane`` run the permutation
load, in which every output is fed at full rate by one input. Under the
uniform load an output can go several microseconds without a whole packet to
send (port 2 had none for 6.5 us around the lane reset), and the resume
would count that time. The kills of ``skew16`` and ``mirror_skew16`` still
run under the uniform load.


Checks
------

The reset guard watches, in every clk_core cycle, for a transfer handed to a
unit in reset: a crossbar word or grant into a port whose port reset is
asserted, a word from the port's self-test unit into its link layer, a
register access into the register file in reset, and a word or room return
into the crossbar while it is in reset. The crossbar's words are taken at
its own output, because the self-test unit between it and the link layer is
reset with the port and shows nothing in reset.

The event check of a scenario sets the router's counters and trace against
the faults planted in its window. A fault at the partner's receiver that
takes a partner lane out of ACTIVE (a cut lane, a burst of 256 symbols or a
stopped clock) counts as an exit planted on that lane, because the partner's
lane then sends INIT1 and the router's lane in ACTIVE must leave it too. A
stopped clock also makes the router's port disconnect, once per stop, since
its lanes stay down for the stop and the partner's 2 us in WAIT. Symbol
errors at the partner's receiver alone may move only the router's NACKs
received, frames resent and retry timeouts. The last follow from the
specification's outstanding NACK, which leaves a resend that is hit again
to the retry timer. A word that the partner corrupts after its CRC counts
as one CRC error and one NACK sent, and the frames sent behind it, at most
a window of 24, may count as sequence errors.

The stale-frame probe restarts the partner's link and holds a frame numbered
0, from before the restart, until the router has answered the partner's
step-0 request. The router answers only after clearing its link state, so
the frame, sent ahead of the step-1 request, reaches a router that has
cleared and is not yet up. The probe fails if the router's next expected
number moves between its answer and the partner coming up again, if the
packet in the frame is delivered, or if the frame was never sent.

The lane-queue check covers the words that the multi-lane layer writes into a
lane queue after the lane has left ACTIVE. The testbench passes the partner
every write into every lane queue and every change of the lane's ACTIVE flag.
For each ACTIVE period of a lane the partner sets the words written during
it against the words its own receiver takes from that lane between two INIT1
or INIT2 episodes. A late word that went out would make the period longer
than what was written while ACTIVE, or, sent at the start of the next period,
come ahead of that period's first words, which are compared up to the first
ALIGN. Periods in which the partner's receiver lost signal or sync are not
seen whole and are counted apart, and the periods still open at the end are
compared as far as both sides have got. The check fails on any difference
and when no period was compared.


Transmit phase
--------------

``tx_phase`` writes TX_PHASE under the uniform load at full rate on every
port and follows each change at the PLL's phase port, in the register, at
the transmit start sequence, at the partners and in the traffic.

==================== ================================================================
Scenario             What it does
==================== ================================================================
tx_phase             the reset value, then changes from 6 to 30, 3, 18, 3, 19, a
                     write of 19 again, 19 to 29 with 14 written after 3 steps, 14
                     to 21 with 14 written during the stop, 14 to 25, and a core
                     reset during a change by the reset pin and by CONTROL bit 0
neg_tx_phase         the same checks on bad inputs, each of which must fail
==================== ================================================================

The changes cover the shorter way in both directions and across the wrap
(6 to 30 is 8 steps earlier through 0, 30 to 3 is 5 steps later through 31),
the longest turns either way (15 steps) and a half turn (3 to 19). The
interface reference names no direction for a half turn, so either is taken
if all 16 steps go the same way.

Checks of a change
~~~~~~~~~~~~~~~~~~

============ ====================================================================
Check        Passes when
============ ====================================================================
_steps       the PLL model takes exactly the steps of the shorter way, each
             moving it one setting in the direction that PHASEDIR gives, with no
             PHASELOADREG and no timing error reported at the phase port, and
             ends at the new setting; after a second write the steps from there
             go the shorter way to the second setting
_register    a read after each step returns bits 12:8 equal to the PLL model's
             setting, bit 16 set and bits 4:0 the setting written, and an SPI
             read afterwards returns the setting in both fields with bit 16
             clear
_busy        bit 16 is set from four clk_core cycles after the write until after
             the last step and the stop, and clear within 5 us of the write
_restart     every step finds STOP high, every lane and forwarded clock in reset
             and no edge-clock edge for 0.5 us; STOP rises and falls once; each
             lane leaves reset once, 1.25 to 1.35 us after bit 16 clears, with
             the PLL at the setting of bits 12:8
_lanes       every partner lane sees a loss of signal, every router lane leaves
             ACTIVE once and returns through WAIT to ACTIVE, and every port is
             up within 300 us
_traffic     every partner receives 20 packets and has 20 of its own
             acknowledged within 300 us
_phase       clk_tx rises the new setting in 32nds of its period after
             clk_core, within 0.02 of a setting
============ ====================================================================

``tx_phase_reset`` reads 0x00000606 and finds the PLL model and clk_tx at
setting 6. ``tx_phase_same`` writes the setting in force and requires, over
20 us, no step, no load, bit 16 never set, no stop, no lane exit or release
and no loss of signal at any partner. ``tx_phase_counters`` requires every
lane's REINIT_COUNT to rise by one for each of the eight restarts. For a
core reset during a change the main check requires at least one step before
the reset and none after it, a load of the PLL after it and before STOP
falls and the lanes leave reset, the PLL at setting 6 when they do, and the
transmit side stopped at the load. TX_PHASE must then read 0x00000606, and
the lane, traffic and phase checks follow as above.

The reference gives 1.3 us from bit 16 clearing to the lanes leaving reset,
read here as 1.25 to 1.35 us. The lanes left reset 1.287 to 1.293 us after
bit 16 cleared, and bit 16 cleared 1.67 to 3.59 us after the write.

Register bus
~~~~~~~~~~~~

The reads between steps, the second writes and the TX_PHASE write of the
CONTROL case are put on the register bus inside the core, at the request
port of the register file, as the SPI slave's core side would. The SPI
timing of the interface reference makes them impossible from the pins. A
write frame takes 48 SCK cycles (9.6 us at 5 MHz), a change lasts at most
3.6 us, steps are 120 ns apart, and a read frame that follows a write
samples the register about 3.6 us after it. Over SPI the scenario reads
TX_PHASE before the changes and after each of them, so bit 16 is seen set
only on the register bus. The CONTROL case starts its write of CONTROL over
SPI and puts the TX_PHASE write on the bus 7.6 us into that frame, so that
the reset lands after about a third of the steps. The pin case drops
RESET_N while PHASESTEP is high, and the PLL model then reports PHASEDIR
changing as PHASESTEP falls.

Packets and losses of signal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stop takes the forwarded clock of every port down with the lanes. The
partner takes that as a lost clock and disconnects its link, so every change
ends in a LINK_RESET on every port. The specification does not say what
becomes of packets in flight across a TX_PHASE change. Its link reset
(Link layer, Link reset) empties the retry buffer and discards partly sent
packets, and the scoreboard holds the changes to its loss-window rule: a
packet may be lost only if it left its partner before a window of its
source or destination port closed, and no packet may be duplicated,
reordered or corrupted. In the run of b9de3bd, 30 to 42 packets were lost
in each change.

On about half the lanes the partner counts a second loss of signal at the
restart. The model takes the change from the lane's last bit before the
stop to the reset level as a transition, and the lane is then still low
for more than 64 bit times after the forwarded clock runs again. The lane
check therefore asks for at least one loss of signal on each lane.

The gearing
~~~~~~~~~~~

The behavioural ODDRX2F loads its word at the next edge-clock fall whatever
the phase, and the partner samples every lane against the router's own
forwarded clock, which moves with the data. The partner's capture therefore
does not depend on the setting. At setting 25 every cell reports a race, and
traffic passes there as anywhere else. The scenario shows the register, the
stepping at the phase port, the stop and restart and the return of the
links. It shows nothing about which settings the silicon transfer tolerates,
which the host's sweep on the board finds (interface reference, Transmit
phase).

Negative run
~~~~~~~~~~~~

=============================================== ================================
Bad input                                       Checks that must fail
=============================================== ================================
setting 5 written before the reset-value check  reset
2 written with 5 in force, judged as a write    same
of the setting in force
bit 16 held low from just after the write to    _busy, _restart (the lanes leave
the first step                                  reset 4.2 us after it reads low)
STOP forced low from the first step             _restart
a lane reset between two restarts               counters
lane 4 disabled by the host during a change     _lanes
traffic stopped and drained before a change     _traffic
the second write sent to an unmapped address    _steps, _register, _phase
PHASELOADREG held low across a core reset       the core reset check, _phase
PHASEDIR held at later during a change          _steps, _register, _restart,
                                                _phase
=============================================== ================================

The last two run in that order, so the PLL is off the register's setting
when PHASEDIR is held. The held PHASEDIR also turns the state machine's own
count, so that change takes the long way round, 24 steps, and the run ends
with the PLL model at setting 24, where the cells of bank 6 report races. The run script passes the case only
when exactly these checks fail.


Broadcast
---------

The partner model is a far end of version 2.0. It sends and receives BC
frames, BC FCTs and BC credits as the specification (Broadcast) gives them
for the router's side, and a scoreboard follows every message to every port
that should receive it.

Partner side
~~~~~~~~~~~~

A BC frame is the BC word (K29.7, the channel in byte 1 and the shared
sequence number in byte 2), two data words and an EDF with the CRC-16 of the
three. It takes its number, window space and retry store entry as a data frame
does, and a resend sends it again in its place. The transmit order is control
words, resends, first-time BC frames and first-time data frames. While a data
frame is ready to start, at most four first-time BC frames go out in a row,
counted again from the next first-time data frame. A first-time BC frame
needs a BC credit, and its message leaves the partner's queue when the EDF is
selected. A resend request (NACK, map switch or retry timer) that comes while
a first-time BC frame is in progress withdraws it whole: an EDF_ABORT follows,
and next, the BC credit and the retry store go back to their values before
the BC word, so the message goes out again as a first-time frame.

The receiver handles a BC word as an SDF. A BC word numbered E with no BC
credit outstanding is a sequence error and a violation by the router. A BC
frame with other than two data words is a framing error, answered with a NACK
and counted as a sequence error. A committed message leaves the partner's
receive queue at once, so the partner grants a BC credit whenever fewer than 8
are outstanding, and sends the cumulative count in a BC FCT (bit 3 of byte 1
set, bits 2:0 zero). The BC FCT goes ahead of a VC's FCT unless the last FCT
was a BC FCT, and the FCT refresh takes the BC turn after VC 7. BC frames and
BC FCTs are sent only with ``bc_enable`` set, while BC frames and BC FCTs
are received whatever its value.

With ``legacy`` set the partner keeps the rules of version 1.0: it sends
nothing of broadcast, takes a BC word as an erroneous word and a BC FCT as
an FCT of VC 0. Every partner counts the BC words and BC FCTs that any of its
lanes delivers, before the deskew and whatever the link state.

Messages
~~~~~~~~

A message names its source in data byte 7 (0 to 2 for the partner of that
port, 3 for the host), its serial number per source in bytes 6 to 3 and a
check value in bytes 2 to 0, the FNV-1a hash of the channel and bytes 3 to 7
folded to 24 bits. Its channel is the serial number modulo 256. The host
sends through BC_SEND_LOW, BC_SEND_HIGH and BC_SEND, reads BC_SEND back, and
withdraws the message from the scoreboard if bit 30 shows the write refused.

A message enters the router when the EDF of its first-time BC frame has left
the partner's pins (the selection of that EDF plus one word time) or, for the
host, when the chip select of the BC_SEND write rises. It arrives when its BC
word reaches the receiving partner's link layer, after the deskew. This is
the measure of the specification's latency, from the last word of the frame
at the input pins to the first word of the copy at the output pins. Its
targets are the ports whose broadcast enable the testbench has set, without
its source.

Scoreboard
~~~~~~~~~~

================= ====================================================================
Check             Fails when
================= ====================================================================
check value       the check value or the channel of a copy does not match its data
exactly once      a copy reaches a port that already has it, or a port not among its
                  targets, or names a message that never entered
order             a copy of a source reaches a port after a later message of the same
                  source
latency           a message alone has a latency above the fault-free bound, 2.08 us
                  on four lanes and 2.45 us on three. A message is alone when no
                  other message entered from 3 us before it to 0.5 us after it, so
                  none can have queued ahead of it at an output, as the bound assumes
overtaking        a packet whose header came to the output in a frame that began
                  before a message arrived, or that was delivered before it, entered
                  the router after that message, its entry taken at the start of
                  the frame that carried its first word at the source partner
lost              a copy never arrived, no loss window of its source or output covers
                  it, and the output's BC_DROPPED does not account for it
================= ====================================================================

Packets are at least 17 words long, so a packet that starts entering after a
message has entered is complete in the router at least 1 us later. A message
is queued for its output 0.56 us after it enters (steps 1 and 2 of the
specification's latency table) and then waits only for the frame in progress,
so the overtaking check leaves no margin. Overtaking is counted in every
scenario but judged only in the load cases of ``bc_smoke`` and
``bc_overtake`` and in the negative case. A message that waits for BC
credit, behind other messages or for a target without room lets data pass,
as the specification allows, and the scoreboard prints the first ten such
messages as notes.

Keys
~~~~

=================== ============================================================
``partner_set``     Effect
=================== ============================================================
bc_enable           send BC frames and BC FCTs (0 or 1)
legacy              rules of version 1.0 (0 or 1)
bc_send             index: that many new messages queued
bc_every_us         one new message every value microseconds, 0 stops
bc_flood            keep 8 messages queued, so that BC credit alone limits them
bc_withhold         grant no further BC credit
bc_corrupt          index 0 (BC word), 1 or 2 (data word) or 3 (EDF): that word of
                    each of the next value first-time BC frames altered after its
                    CRC, one frame at a time until it is acknowledged
bc_drop_fct         the next value BC FCTs due are not sent
bc_plant            planted receiver fault for the negative case, index the code
                    below, value the number of messages it takes
bc_clear_latency    restart the latency figures of this port
=================== ============================================================

=============================== ===============================================
``partner_get``                 Figure
=============================== ===============================================
bc_sent                         messages sent (a withdrawn frame counts once)
bc_queued, bc_credit            messages waiting, BC credit held
bc_committed                    BC frames committed from the router
bc_received                     copies received at this port
bc_received_from                index: copies from that source
bc_duplicates, bc_out_of_order  errors of the checks above at this port
bc_bad_check, bc_unknown,
bc_misdelivered
bc_latency_max_ns,              worst latency and messages measured, of all
bc_latency_count                messages
bc_latency_alone_max_ns,        the same of the messages alone
bc_latency_alone_count
bc_overtaken                    messages behind a packet that entered after them
bc_fcts_received, bc_fcts_sent  BC FCTs
bc_frames_withdrawn             first-time BC frames withdrawn whole
bc_words_seen                   BC words and BC FCTs delivered by any lane
bc_corrupted, bc_framing_errors words altered by ``bc_corrupt``; BC frames
                                received with other than two data words
rx_payload_vc                   index: payload bytes committed on that VC
rx_words_vc                     index: data words committed on that VC
=============================== ===============================================

``scoreboard_set("bc_enabled", mask)`` sets the ports the testbench has
enabled, and ``bc_dropped0`` to ``bc_dropped2`` the BC_DROPPED read at the
end. ``scoreboard_get`` gives ``bc_entered``, ``bc_entered_from0`` to
``bc_entered_from3``, ``bc_checked``, ``bc_errors``, ``bc_outstanding``,
``bc_missing0`` to ``bc_missing2``, ``bc_unexplained0`` to
``bc_unexplained2`` and ``bc_lost``. ``bc_lost`` counts copies, where the
first list of names had messages that reached no port. By source s,
``bc_unreached_from<s>`` counts the messages that reached none of their
targets, and ``bc_missed<p>_from<s>`` those that port p, a target, has not
received.

Scenarios
~~~~~~~~~

=================== ================================================================
Scenario            What it does
=================== ================================================================
bc_smoke            full load on all eight VCs, the permutation and then the uniform
                    pattern, on four lanes and then on three, 30 us of messages in
                    each: every partner one every 12 us and the host back to back
bc_overtake         the same with 600 us of messages in each case, one every 20 us
                    from every partner
bc_flood            every partner keeps its queue full and the host sends back to
                    back under the uniform load for 800 us
bc_legacy           port 2's partner with ``legacy`` and port 2's enable clear, the
                    permutation load, messages from ports 0 and 1 and the host
bc_host             BC_LAST of each port after each message of its partner, the BC
                    counters, port 2's enable cleared, and port 2's partner
                    withholding BC credit with BC_STALL_TIME at 750 cycles
rate64_bc and the   the rate scenarios with one message every 100 us into each port
other rate cases
neg_broadcast       the checks of ``bc_case`` on planted receiver faults
=================== ================================================================

Each case of ``bc_smoke`` and ``bc_overtake`` checks that every copy
arrived once and in order (``_delivered``), the latency bound
(``_latency``) and overtaking (``_overtake``). ``bc_flood`` requires every
port to carry at least 4/5 of 1.6 Gb/s each way, because at most four BC
frames of four words go between two data frames of up to 66, and every VC at
least half its share of that floor. Over each of eight steps of 100 us every
port must receive copies from every other source, which shows that the one
arbiter of the crossbar never stops (design review, BR-2). ``bc_legacy``
requires no BC word or BC FCT on port 2's lanes, the 1.0 rate on every port,
every copy at ports 0 and 1, and every message of the others counted in port
2's BC_DROPPED and not traced (design review, BR-5).

Every broadcast scenario ends with ``_bc_scoreboard``: no error of any copy,
no copy lost, BC_DROPPED as the scenario expects and no violation at any
partner. The rate cases with suffix ``_bc`` keep every check of version 1.0
and print the latency figures, which include lane changes and are not
judged.

The short form keeps 128 words per VC queued at each partner instead of 700.
Every frame is still full, and the drain at the end takes tens of
microseconds instead of hundreds. In CI it runs with ``+preload_tap=33``, so
that the lanes skip training, which ``smoke`` covers, and the links are up at
448 us instead of 638 us.

The checks that ``neg_broadcast`` does not reach were each seen to fail on a
bad input named by ``+bc_fault``, which is not part of any run of the run
script.

=============== =============== ======================================= ===========================
``+bc_fault``   Scenario        Bad input                               Checks that failed
=============== =============== ======================================= ===========================
legacy_enabled  bc_legacy       port 2's enable set, facing the partner bc_legacy_lanes,
                                of version 1.0, which took its BC FCTs  bc_legacy_trace,
                                as FCTs of VC 0                         bc_legacy_scoreboard,
                                                                        bc_legacy_bc_scoreboard
source_stopped  bc_flood        partner 2's enable cleared after the    bc_flood_progress,
                                second step, so that it neither sends   bc_flood_delivered,
                                nor grants BC credit                    bc_flood_bc_scoreboard
vc_stalled      bc_flood        partner 0 holds what it receives on VC  bc_flood_vcs
                                3, so that it grants no more credit
                                there
last_late       bc_host         partner 1 sends its first message one   bc_host_last
                                round late
credit_granted  bc_host         partner 2 keeps granting BC credit in   bc_host_stall_trace
                                the stall phase
=============== =============== ======================================= ===========================

No bad input was run against ``bc_flood_rate``. With VC 3 of port 0
stalled the other seven VCs took up its share, and the rate out of port 0
stayed at 1.412 Gb/s.

The negative case runs five rounds under the permutation load, each with one
receiver fault at partner 1 (``bc_plant``) on the first message it receives.
Ports 0 and 2 send single messages 10 us apart, so every message is alone.
The run script passes ``neg_broadcast`` only when exactly the checks below
fail.

==== =========================================== =================================
Code Planted fault                               Checks that must fail
==== =========================================== =================================
1    message dropped                             neg_bc_drop_delivered,
                                                 neg_broadcast_bc_scoreboard
2    message taken twice                         neg_bc_duplicate_once
3    message taken after the next one of its     neg_bc_reorder_order
     source
4    message taken 3 us late                     neg_bc_latency_latency
5    message taken only after a packet that      neg_bc_overtake_overtake
     entered after it
==== =========================================== =================================


Register and queue rules
------------------------

Six scenarios check the rules of the specification and the interface
reference at the pins and registers. Each loads tap 33 into every lane's
settings before the lanes start, as the short form of ``bc_smoke`` does, so
that no lane trains and the links are up at about 450 us.

===================== ================================================================
Scenario              What it does
===================== ================================================================
init_training         INIT_TIMEOUT set to 200 cycles (2.7 us), light permutation load;
                      the partner lanes of lanes 6 and 8 leave ACTIVE and stay in
                      STARTED sending INIT1 (``hold_started``) for 45 us and the
                      reads that follow, then go on to ACTIVE
qos_reserved          ports 0 and 1 send 64-byte packets at full rate to port 2, port 0
                      on VCs 0 to 2 and port 1 on VCs 3 to 5, each output VC fed by an
                      input VC of its own; VC_PRIORITY 0 and VC_RESERVED_LOW giving
                      255 words to VC 3, then to VC 1
register_decode       SCRATCH and its images at 0x20 steps, then one unmapped address
                      in each other region, over SPI; then a sweep of the unmapped
                      addresses on the register bus
bc_reset_drops        messages held in port 2's transmit BC queue at its port reset,
                      then messages held in port 1's receive BC queue at its port reset
init_training_default INIT_TIMEOUT at its reset value (7,500 cycles, 100 us), light
                      permutation load; the partner lanes of lanes 4 and 7 (port 1)
                      stay in STARTED sending INIT1 for 560 us, then go on to ACTIVE
qos_priority          port 0 sends 64-byte packets to port 2 on VC 2 alone at 0.4 Gb/s,
                      port 1 on VCs 0, 1, 3, 4 and 5 at full rate; VC_PRIORITY 1 for
                      VC 2 and 0 for the others, no reservation
===================== ================================================================

Lane init
~~~~~~~~~

The specification (Lane init) stops the init timeout while a lane receives
INIT1. Each held partner lane sends INIT1 for about 180 us, some 70 init
timeouts, while the router's lane waits in STARTED or CONNECTING.
``init_training_held`` reads LANE_STATUS, RELOAD_COUNT, EVENTS and the trace
while INIT1 still arrives, and ``init_training_return`` reads them again once
every lane is ACTIVE.

===================== ================================================================
Check                 Passes when
===================== ================================================================
init_training_held    for each lane: the partner lane in STARTED, LANE_STATUS in STARTED
                      or CONNECTING with bits 5:4 zero, RELOAD_COUNT unchanged, the
                      lane's trace codes 0x01 alone, and no failed attempt at the
                      lane init's own strobe; EVENTS bit 1 clear
init_training_return  every lane ACTIVE within 100 us of the partner going on, each
                      held lane with REINIT_COUNT one higher, RELOAD_COUNT unchanged,
                      LANE_STATUS bits 5:4 zero, trace codes 0x01 0x02 and no failed
                      attempt; EVENTS bit 1 clear
===================== ================================================================

The trace entries from the start are read out on the register bus before the
hold, so that only the entries of the window are read over SPI. The preload
leaves every protected copy invalid, and an invalid copy is never loaded or
counted, so the held lanes have theirs written from LANE_SETTINGS first. A
reload would otherwise not show.

``init_training_default`` holds the partner lanes longer than the longest
training that the specification allows (0.55 ms), at the default init
timeout of 100 us, so the hold spans five timeouts. The register reads of
``init_training_default_held`` start 410 us into the hold and must end
before 560 us, when the partner goes on. The testbench timestamps each lane's
ACTIVE output in clk_core.

The return bound follows from the lane init handshake. The partner leaves
STARTED while it already receives INIT2, so it reaches CONNECTED within two
words (0.13 us). One pass from lane init to lane init is 0.45 us (steps 1 and
2 of the specification's Lane loss and resume budget), after which the
router's lane is in CONNECTED and sends the 8 INIT3 words that ACTIVE needs
(0.53 us), while the partner's INIT3 words already arrive. That is 1.11 us,
checked against 1.2 us. The maps of both ends then switch with a change round
(steps 3 and 4, 1.0 us), which may first wait 12 rows (0.8 us) behind the
previous round, so every map must be whole within 3.0 us. In the run of the
repaired design the lanes were ACTIVE 0.85 us and the maps whole 1.35 us
after the partner went on.

============================= ==========================================================
Check                         Passes when
============================= ==========================================================
init_training_default_held    INIT_TIMEOUT reads 7,500, and for each held lane the checks
                              of init_training_held hold, with the reads finished
                              before the partner goes on
init_training_default_return  each held lane received INIT1 for at least 550 us after
                              leaving ACTIVE and is ACTIVE within 1.2 us of the partner
                              going on, with REINIT_COUNT one higher, RELOAD_COUNT
                              unchanged, LANE_STATUS bits 5:4 zero, trace codes 0x01 0x02
                              and no failed attempt; the transmit and receive maps of
                              both ends of every port whole within 3.0 us; EVENTS bit 1
                              clear
============================= ==========================================================

Both scenarios end with the drain checks of their load (``_reset_guard``,
``_lane_queues`` and ``_scoreboard``).

QoS
~~~

Port 2's output is offered twice its line, and its partner takes every frame
at once, so each of the six VCs always has data, credit and window space.
Every frame of such a VC carries 64 data words. The reserved VC is below its
reservation until it has sent four frames in a period, and the round robin
then turns over the VCs of one key, so two VCs that take every turn differ
by at most one frame over any run of frames. The partner counts the data
words of each VC as it commits frames, in the order they were sent. A
window is six periods of 1,024 cycles (81.92 us), after 120 us of load for
the first case and 40 us after the reservation moves.

================= ==================================================================
Check             Passes when
================= ==================================================================
``_line``         the payload out of port 2 reaches 1.6 Gb/s, so that the line is full
``_reserved``     the reserved VC has at least 255 words for each of five periods
                  less one frame (1,211 words), since a whole period may fall either
                  side of the window and its last frame may be committed after it
``_shares``       the five other VCs lie within two frames (128 words) of each other,
                  one for the rotation and one for a frame that a VC may lack at a
                  turn
================= ==================================================================

Each VC without a reservation gets about 480 words in a window, so the spread
allowed is about a quarter of a share. Reservations on VC 3 and on VC 1 are
checked (``qos_reserved_vc3_*`` and ``qos_reserved_vc1_*``), so that a
rotation that restarts after the reserved VC starves VCs 0 to 2 in one case
and VCs 0 and 5 in the other.

In ``qos_priority`` VC 2 outranks the others and is picked whenever it has a
frame, about once a frame of the others at 0.4 Gb/s, because each of its
frames carries one packet. A rotation restarted by those picks would favour
VC 3 and starve VCs 0 and 1. The five VCs at priority 0 come from one input
and are offered about 1.3 times their share, and the window opens after
250 us of load, once their TX VC buffers are full.

VC 2's packets (17 data words) leave the partner every 1.28 us, so a window
of 81.92 us is offered 64. Their latency varies by at most one frame of
another VC on the line (1.15 us) and one packet from the crossbar's other
input (0.23 us), which is less than one packet spacing, so with one packet of
quantisation at each edge at least 62 packets (1,054 words) are committed in
the window. In the run of the repaired design VC 2 had the 1,088 words
offered and each of the other five 704.

==================== ===============================================================
Check                Passes when
==================== ===============================================================
qos_priority_line    the payload out of port 2 reaches 1.6 Gb/s
qos_priority_offered VC 2 has at least 1,054 data words in the window
qos_priority_shares  the five VCs at priority 0 lie within two frames (128 words) of
                     each other, as in ``_shares`` above
==================== ===============================================================

Register decode
~~~~~~~~~~~~~~~

The interface reference (Register map) has an unmapped address read zero and
ignore writes. Over SPI, 0x5A3C96E1 is written to SCRATCH and its complement
to 0x02B, 0x04B and so on to 0x0EB, and then to 0x109, 0x1A3, 0x1CB, 0x2CB,
0x50B and 0x400B. SCRATCH must keep its value, TX_PHASE must read 0x00000606
and every unmapped address zero.

The sweep runs on the register bus at the register file's request port, as in
``tx_phase``, because an SPI frame takes 10 us. It covers every unmapped
address below 0x800, which includes the gaps within and between the regions,
and the images at 0x0800, 0x1000, 0x2000, 0x4000 and 0x7800 above every global
register, the port settings (offsets 0x01 to 0x05), LANE_SETTINGS, the
protected copy, ROUTE_0, ROUTE_255 and the trace. Each address is written
0xAAAAAAAA and read, and written 0x55555555 in a second pass. Every mapped
register except TRACE_DATA and TIME is read before the sweep and after each
pass, and must read the same, so a write that reaches any bit of a register
shows in one of the passes. No traffic runs, so the counters stay still.

============================== ============================================================
Check                          Passes when
============================== ============================================================
register_decode_scratch        SCRATCH keeps its value and 0x02B to 0x0EB read zero
register_decode_regions        the samples of the other regions read zero, SCRATCH and
                               TX_PHASE keep their values
register_decode_unmapped_zero  every address of the sweep reads zero after its write
register_decode_mapped_kept    every mapped register reads as before each pass
register_decode_links          no lane exit or link reset at any partner, STATUS bits 9:0
                               set, no SPI error and no transfer into logic in reset
============================== ============================================================

Broadcast drops at a port reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface reference (Concurrent requests) counts the messages dropped
from a port's BC queues at its port reset in the port's BC_DROPPED.
BC_STALL_TIME is raised to 60,000 cycles meanwhile, so that no copy is
dropped for the stall time. The expected rise of each port's BC_DROPPED comes
from the scoreboard: the source port counts its messages that reached no
target, and every other port the copies it missed of messages that reached
another target.

========================== ================================================================
Check                      Passes when
========================== ================================================================
bc_reset_drops_transmit    partner 2 withholds BC credit and partner 0 sends 12 messages
                           0.5 us apart; at least one is still for partner 2 when port 2
                           is reset 5 us later, and BC_DROPPED of every port rises as
                           expected once port 2 is up again
bc_reset_drops_receive     partner 2, reset without credit, leaves port 2's transmit BC
                           queue full, and partner 1 sends 24 messages 0.5 us apart, which
                           fill port 1's receive BC queue until partner 1 has no credit
                           left; port 1 is reset 5 us later, partner 2 takes messages
                           again, and at least one message reached no port and BC_DROPPED
                           of every port rose as expected
========================== ================================================================

The scenario ends with the drain of its light uniform load and the broadcast
scoreboard (``bc_reset_drops_bc_scoreboard``).

Bad inputs
~~~~~~~~~~

The checks ``_line``, ``_reserved`` and ``register_decode_regions`` also
passed on the design before the repairs of lane init, the round robin, the
register decode and the dropped-message count, and so did
``qos_priority_offered`` and the time bounds of
``init_training_default_return``, whose other conditions failed there. Each
was seen to fail on a bad input named by ``+rules_fault``, which no run of
the run script uses. Every other check named in the tables above failed on
that design.

==================== ===================== ===================================== ==============================
``+rules_fault``     Scenario              Bad input                             Checks that failed
==================== ===================== ===================================== ==============================
qos_half_load        qos_reserved          ports 0 and 1 at 0.6 Gb/s each        ``_line`` and ``_reserved`` of
                                                                                 both cases
qos_unreserved       qos_reserved          no reservation written                ``_reserved`` of both cases
decode_mapped_sample register_decode       VC_PRIORITY of port 0 (0x101) taken   register_decode_regions
                                           as the sample of the port region
init_late_partner    init_training_default the partner lane of lane 7 goes on    init_training_default_return
                                           3 us after that of lane 4
qos_half_load        qos_priority          port 1 at 0.6 Gb/s                    qos_priority_line
qos_unprioritised    qos_priority          VC_PRIORITY 0 for VC 2                qos_priority_offered
==================== ===================== ===================================== ==============================

Departures from the specification
---------------------------------

Where the model departs from the specification, it does so for the reasons
below, and the case named is not covered by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Departure
     - Reason
     - Left unchecked
   * - The layers act once per word time, and a received row goes to the
       link layer as soon as every lane of the map holds a word.
     - The model has no clk_core and no pipeline.
     - The router's resume and rate figures are measured against this
       partner's latencies, not against a second router's.
   * - Every lane is sampled in the centre of its bit, and the model has no
       capture training or DELAYF.
     - The capture window is budgeted by hand.
     - The capture of the router's output by a real receiver.
   * - By default the model holds INIT1 until it receives INIT2, and its init
       timeout does not run meanwhile (``+no_hold`` turns this off).
     - The router's lane trains for up to 0.55 ms on INIT words, and the
       model would otherwise time out and restart while it does.
     - The router's training against a partner that cycles through its
       init timeout.
   * - Words from a lane are taken into the deskew only once the model's own
       lane init is in ACTIVE.
     - The model has no deskew of lanes that are not yet active.
     - A change round that reaches the model before its lane is active is
       taken from its repeat, 16 rows later, which can only lengthen a
       resume.
   * - The deskew queues have no depth limit and never overflow.
     - The router's skew is set by the testbench, not by a fault.
     - A router whose lanes are more than 23 words apart.
   * - A frame goes into the retry store whole when its SDF is sent. A
       first-time frame aborted by a NACK is later resent whole, never cut
       to the words already issued nor withdrawn.
     - The model keeps no TX VC buffer behind the framer.
     - The router's receiver never sees the cut frame, with a later number
       for the rest of its words, that a second router would send.
   * - The transmitter picks among VCs with data and credit round-robin,
       without priorities or reserved bandwidth.
     - Scheduling at the partner does not reach the router's checks.
     - Nothing at the router, whose own scheduler is checked by its unit
       benches.
   * - A change round goes out in the row after the change, without
       waiting for the 12-row gap, which applies to every other round.
     - The transmit rules send the change round in the cycle that takes the
       new map, and the router does the same. Rounds of two epochs are never
       paired.
     - A reading of the specification in which a change round waits.
   * - An SDF numbered E ends the outstanding NACK whether or not the VC
       has credit for the frame, where the router's receiver ends it only
       at an SDF that starts a frame.
     - The router's transmitter never sends a frame without credit, and the
       model's own receiver reports such a frame as a violation.
     - The partner's handling of an SDF E without credit while a NACK is
       outstanding; the router's is checked in the link_rx smoke bench.
