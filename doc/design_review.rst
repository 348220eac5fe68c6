Design review
=============

The architecture was reviewed before design work from the requirements and the
plan alone. Concrete cases were worked through it in three classes: ordinary
operation, limits and mode changes, and budgets. Each fault below was shown
with its failing case, and the plan was fixed before the RTL was written.
A later review of the plan added the cases numbered R2. A row whose test or
run does not exist yet says so in the last column, and the README lists it as
open.

Severity is serious where the fault loses or corrupts data, stops a port or
breaks a requirement, and minor where it only costs resources or margin.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - A data word with 0xBC in byte 0 and a matching CRC-8 in byte 3 is
       taken for a control word once the K flags are lost in a 36-bit row
       with byte parity. The retry buffer replays it, so the link stalls.
     - serious
     - Deskew FIFO rows hold four bytes and four K flags without parity, and
       a code error becomes the ERR character. Link-layer RAMs hold data
       words only. The retry buffer keeps data only and SDF and EDF are
       rebuilt from the frame table.
     - top-level scenario ``imitate``; multi-lane unit test of the FIFO row
       format
   * - DR-02
     - 512 x 36 memories were planned as DP16KD, whose ports are at most
       18 bits wide.
     - minor
     - Every 512 x 36 memory is one block in its 36-bit pseudo-dual-port
       mode, and deeper memories are split into 18-bit or 9-bit wide blocks,
       each with one write and one read port.
     - RAM inference check in ``syn/ooc/ml``; synthesis report (block count
       and modes) in runs/
   * - DR-03
     - The rate budget left out the FCT refresh and the worst padding, and
       gave 1.594 and 1.182 Gb/s at 65-byte payloads.
     - serious
     - One FCT refresh every 4 us with the VCs in turn, ACK and FCT
       coalesced to one word per frame, ALIGN every 1,024 rows. The budget
       gives 1.647 and 1.234 Gb/s.
     - top-level scenarios ``rate64``, ``rate65`` and ``standard`` on 4 and
       3 lanes with both patterns
   * - DR-04
     - A 513-word packet does not fit a 512-word TX VC buffer. With credit
       withheld the transfer stalls after 512 words and holds an input and
       an output, stopping two ports.
     - serious
     - An output grants a packet only when the TX VC buffer has room for all
       of it. The largest payload is 2,044 bytes.
     - top-level scenario ``credit_withhold``; crossbar unit test
   * - DR-05
     - Resume after a lane failure took 6.1 to 7.6 us, waiting for the next
       EDF, the end of an outgoing frame and the end of the frame in
       progress.
     - serious
     - On a map switch the receiver discards its frame and sends a NACK at
       once. ACK, NACK and FCT go inside frames outside the CRC. A NACK
       aborts the frame in progress with EDF_ABORT.
     - top-level scenario ``lanekill`` (4 to 3 and 3 to 2 lanes with 16
       symbols of skew), resume against 5 us
   * - DR-06
     - Bank 3 ECLK0 cannot be reached from the upper-left PLL without fabric
       routing, and bank 3 ECLK1 was given to port 2's receive clock.
     - serious
     - Port 2 receives on bank 3 ECLK0 with the right CLKDIV0. The transmit
       edge clock reaches bank 3 ECLK1 through the left ECLKBRIDGECS. No pin
       moves.
     - first full place and route without fabric edge clocks; report lines
       in runs/
   * - DR-07
     - When port 2's clock stops under the uniform load, packets for port 2
       fill the heads of every VC of inputs 0 and 1, and ports 0 and 1 stop
       until the port-down timeout.
     - serious
     - Loss of the receive clock disconnects the port at once. A packet for a
       port without an active lane that finds no room is discarded whole.
       The port-down timeout defaults to 5 us.
     - top-level scenario ``clockstop`` (short and long, one VC and all VCs);
       ports 0 and 1 keep their rate
   * - DR-08
     - A one-sided reset, or a lost single LINK_RESET, leaves the partner's
       sequence numbers and credits in place, and the link deadlocks with
       every lane active.
     - serious
     - Every reset that clears a link layer disconnects the port. LINK_RESET
       is a repeated handshake, and each end ignores link traffic until it
       completes.
     - message model in ``models/``; top-level reset scenarios with the
       partner sending sequence 0 just after the reset
   * - DR-09
     - A change round sent once can lose one word to a bit error, and the
       receiver waits up to 17 us for the next periodic round.
     - serious
     - The change round repeats every 16 rows until the partner's ALIGN
       reports the new epoch.
     - top-level scenario ``lanekill`` with an error in the first ALIGN of
       the change round
   * - DR-10
     - With IDLE dropped per lane in the PHY, one bit error that turns IDLE
       into data shifts that lane until the next ALIGN round.
     - serious
     - The transmitter fills every slot, the PHY passes every word, and IDLE
       is dropped after deskew.
     - top-level scenario ``bit_errors`` (IDLE and data words); multi-lane
       unit test
   * - DR-11
     - Each reset cleared one side of a deskew FIFO only, so after it the
       FIFO counted stale words or dropped new ones.
     - serious
     - Each deskew FIFO is reset as a whole by rst_rx, port reset and
       rst_core, and its lane stays inactive until both sides are out of
       reset.
     - top-level reset scenarios; multi-lane unit test of the FIFO reset

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2-1
     - One corrupted periodic ALIGN word made the receiver discard until the
       next round, losing ACKs. The sender's window filled, it replayed, and
       the receiver answered the replayed frames with a single NACK. With
       that NACK lost both ends waited forever.
     - serious
     - A periodic round with erroneous words in it is consumed without
       resynchronisation. A duplicate frame is answered with the cumulative
       ACK every time and never with a NACK.
     - message model; multi-lane unit test (corrupted periodic ALIGN);
       top-level scenario ``bit_errors``
   * - R2-2
     - An end that resets reuses its old session bit, so its partner answers
       without clearing, and the link loses data and hangs.
     - serious
     - LINK_RESET runs in two steps, first with step 0 and then step 1,
       answers are flagged and never answered, and traffic starts only when
       the second step is answered.
     - message model, including the single-step variant that it must reject;
       top-level reset scenarios
   * - R2-3
     - LINK_RESET left partial packets in the VC buffers, so a VC lost its
       packet boundaries for good.
     - serious
     - A new session discards the incomplete packet at the tail of each RX
       VC buffer and the rest of each partly sent packet in the TX VC
       buffers, and credits restart from the real free space.
     - message model; top-level scenario ``clockstop`` with a 512-word packet
       in flight
   * - R2-4
     - A port reset during a crossbar transfer left the output waiting for
       words that never come, or a truncated packet in the TX VC buffer.
     - serious
     - A port reset first stops new grants to and from the port and waits
       for its transfers to end, then resets the port.
     - crossbar unit test of quiesce; top-level port reset scenario in the
       middle of a 512-word transfer
   * - R2-5
     - The receive clock restart released CLKDIVF while the edge clock ran,
       so the divider could start on either edge, and the gearing phase
       differed from restart to restart.
     - serious
     - Assert STOP, reset CLKDIVF and the IDDRX2Fs, release those resets with
       the edge clock stopped, and release STOP last.
     - top-level scenario ``clockstop``; the restart order is checked by an
       assertion in the clock block (behavioural models cannot show the
       silicon failure)
   * - R2-6
     - One upset in a retry-buffer word made every replay of that frame fail
       its CRC, so go-back-N stopped all eight VCs of the port.
     - serious
     - The CRC-16 of a resent frame is computed from the words read, so the
       resend passes. The upset word is delivered as read, and its parity
       error is counted and traced, as for every link-layer RAM.
     - link-layer unit test with a forced retry-buffer upset and a NACK

Review of the repeated NACK
---------------------------

The rule that a link layer sends NACK(E) again when the partner first reports
its new transmit epoch (DR-09, second part) changed the protocol after the
RTL existed. It was put into the message model first and then reviewed by
working ten concrete cases through the specification's text, the model and
the RTL, in ``doc/review_nack_repeat.rst``. The review found the rule sound
for loss, duplication and order, and the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - NR-1
     - In a clean lane kill, where the transmitter's base equals the
       partner's E, the repeated NACK arrives about 1.15 us into the resend
       of frame E and restarts it. Derived resume 5.73 us on two lanes.
     - serious
     - The repeated NACK is sent with the repeat bit (byte 2 bit 1) unless
       another NACK request is merged into it. A transmitter takes a marked
       NACK(n) as an ACK(n) once it has selected SDF n since its last resend
       request (``link_rx``, ``link_tx``, partner model). A second review
       worked eight cases and found the rule sound for loss, duplication and
       order and the RTL matching it (NR-8 to NR-10).
     - message model runs ``msg_rounds*`` with and without the retry timer,
       and three planted variants that fail; link smoke cases
       ``marked_ignored``, ``marked_obeyed``, ``unmarked_obeyed``,
       ``mark_sent``, ``report_alone``, ``report_with_switch`` and
       ``mark_received``; independent link bench ``marked_ignored``,
       ``marked_obeyed``, ``unmarked_obeyed``, ``mark_sent`` and
       ``reported`` (switch at B to first commit 187 cycles with and without
       the report, 267 before the mark); top-level ``lanekill`` (worst
       4.36 us, was 5.09 us) and ``mirror_lanekill`` (worst 4.15 us)
   * - NR-2
     - Either simpler refinement (a receiver condition on SDF E, or a
       transmitter that ignores every NACK(n) while resending n) leaves a
       corrupted resend waiting for the retry timer.
     - serious, if adopted
     - Neither is adopted.
     - none (reasoning in the review)
   * - NR-3
     - Both ends change together, so the switch NACK and the repeated NACK
       leave a few cycles apart and the partner restarts frame E.
     - minor
     - Covered by the fix of NR-1.
     - multi-lane bench ``reported``
   * - NR-4
     - The whole answer round is lost, so the report waits for a periodic
       round, up to 68 us.
     - minor
     - Proposed: answer a repeat of a change round with one round. Not
       built. The resume no longer depends on the report, because the
       outstanding NACK ends at SDF E (e706041, NE rows below).
     - top-level ``answer_round_lost``: every ALIGN word of the partner's
       answer round flipped; the router hears of its epoch in the partner's
       periodic round, 68.51 us (1,028 rows) after the answer round, and
       repeats its change round meanwhile. On the receiver of e706041 the
       router answers the erased row with NACK(E) 1.04 us after it and
       resumes in 2.96 us from the router and 3.31 us into it
       (``runs/2026-12-23-nr-rules-top``); before it 34.36 us into the
       router, because the erased row fell inside the partner's resend of
       E while the switch NACK was outstanding (NR-6)
   * - NR-5
     - The first ALIGN is lost at both ends. Derived resume about 5.4 and
       5.6 us, with or without the rule.
     - minor
     - The specification must say whether the 5 us bound covers two
       corrupted change ALIGN words.
     - top-level ``change_aligns_lost`` (testbench of c409838), each end
       switching on the other's repeat: resume 3.97 us from the router and
       4.03 us into it with the router declaring first, 3.76 and 3.49 us
       with the partner first, against the derived 5.6 and 5.41 us
   * - NR-6
     - A resend of frame E corrupted while the switch NACK is outstanding
       waits for the retry timer (32 us).
     - minor
     - Older than the rule. Since e706041 an SDF numbered E ends the
       outstanding NACK and a marked NACK is never outstanding
       (specification, Receiver), so the corrupted resend gets NACK(E) at
       once. The rule was put into the message model first, reviewed (NE
       rows below) and then checked in the link and top-level benches. The
       SDF rule alone fails when the first ALIGN of the answer round is
       also lost; both together drain without the retry timer on one and
       two VCs. A hit on the SDF of the resend itself still waits for the
       timer, after any fault that made a NACK outstanding (NE-8).
     - message model ``msg_hit``, ``msg_hit_no_timer``,
       ``msg_hit_two_vc_no_timer`` (the design's rules, drain without the
       timer), ``msg_hit_no_timer_sdf_rule_only``,
       ``msg_hit_no_timer_marked_rule_only`` and
       ``msg_hit_no_timer_earlier_rule`` (fail to drain, as expected;
       ``runs/2026-12-23-nr-rules-model``); link bench ``sdf_ends_nack``,
       ``ahead_held``, ``duplicate_held`` and ``sdf_inside_held``, which
       pass on the receiver of e706041 and fail on the one before it (``runs/2026-12-23-link-bench-nack-rule``); link_rx
       smoke steps with four planted faults; top-level
       ``resend_corrupted``, the partner's resend of E hit in its EDF after
       the router's switch: NACK(E) 0.067 us after the error, no retry
       timeout, resume into the router 5.31 us with the router declaring
       first, a miss against 5 us because two whole copies of a 64-word
       frame go over three lanes (34.85 us before). With the partner
       declaring first the case does not arise: the partner's first copy of
       E, whose SDF ends the switch NACK, is aborted by that NACK with no
       data word sent, so the next copy is hit, finds no NACK outstanding
       and is answered at once; resume 4.77 us (33.37 us before). The
       earlier rule planted in that direction waits 32.16 us
       (``neg_resend_rule_rx``)
   * - NR-7
     - The strobe also fires when the partner's reported epoch returns to
       the current one without a change, for example after its reset.
     - minor
     - None while the link being up gates the NACK.
     - none
   * - NR-8
     - A lane kill where A's resend of E is corrupted after A selected it.
       B's switch NACK is outstanding and the marked NACK acts as an ACK, so
       frame E waits for the retry timer, 33.1 us after the report.
     - minor (two faults)
     - Fixed by the rule of NR-6 (e706041): B's SDF E ends the switch NACK,
       so B answers the corrupted resend with an unmarked NACK(E), which A
       obeys.
     - message model ``msg_hit_no_timer_no_align_loss`` (drains) and
       ``msg_hit_no_timer_no_align_loss_earlier_rule`` (the case, fails to
       drain), ``msg_hit_fault_end_next_sdf`` (planted, fails); link bench
       ``reported_resend_hit`` (NACK(E) within 8 cycles of the error, frame
       E committed within 159 cycles without a retry timeout, with the
       report before and after SDF E; 31.6 to 33.0 us on the receiver
       before e706041), ``marked_alone`` and ``marked_merged``; top-level
       ``resend_corrupted_marked``, the router's resend of E hit in its EDF
       at the partner. With the router declaring first the partner
       answers with an unmarked NACK(E) 0.34 us after the hit, the router
       obeys it, and the resume from the router is 4.24 us with no retry
       timeout (34.30 us before). With the partner declaring first the
       router's first copy of E ends the partner's switch NACK and is
       aborted by it about 33 data words in, so the partner hits its first
       data word: the unmarked answer reaches the router 0.34 us after the
       hit and is obeyed, and the resume from the router is 3.02 us (32.82
       us before e706041). There the partner held to the earlier rule
       resumes in 2.22 us without a timeout, because the switch NACK
       restarts the copy hit (``neg_marked_rule_rx``)
   * - NR-9
     - The rule's argument covered only the partner's switches before its
       repeat. The text did not say that only an obeyed NACK is a request or
       that a link reset clears the record.
     - minor
     - The three sentences are in the specification (Transmitter and retry).
     - none (reasoning in the review)
   * - NR-10
     - NACKS_RECEIVED counts a marked NACK taken as an ACK, and the register
       reference did not say so.
     - minor
     - Stated in the register reference.
     - none

Review of the NACK that ends at SDF E
-------------------------------------

The change of e706041 ends an outstanding NACK at a later SDF numbered E that
starts a frame, and no longer lets the marked NACK of the report make one
outstanding (specification, Link layer, Receiver). It changed the protocol
after the RTL existed, so it was reviewed by working twelve concrete cases
through the specification's text, ``link_rx``, ``link_tx`` and the partner
model, in ``doc/review_nack_end.rst``, with the link_rx smoke bench, the link
bench and eleven top-level scenarios run on e706041. The review found the rule
sound for loss, duplication and order and free of livelock. The retry timer
is still needed for a lost NACK and for a hit on the SDF of a resend while a
NACK is outstanding. ``lanekill`` resumes in 2.24 to 4.36 us as before, and
``answer_round_lost`` now passes at 3.31 us into the router (34.36 us
before). The two serious rows are in the testbenches, where CI fails on the
link bench and the top-level cases of NR-6 and NR-8 no longer show their
case. The findings below are open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - NE-1
     - The link bench fails on e706041. Its receiver monitor keeps the
       earlier rule, so a NACK(E) for a fault after SDF E is reported as
       ``dup_nack`` (``corrupt``, ``storm``, ``reported_timer``), the
       ``nack`` negative check is inconclusive, and ``reported_timer``
       still requires the retry timeout that the rule removes.
     - serious
     - Proposed: the monitor clears its outstanding flag at an SDF
       numbered E and leaves it clear at a marked NACK alone, and
       ``reported_timer`` requires the resend to be asked for again
       without a timeout, with the earlier rule as its planted edit.
     - link bench; with the two monitor lines in a scratch copy,
       ``corrupt``, ``storm`` and ``nack`` pass and ``reported_timer``
       gives the next commit 167 to 168 cycles after the strobe with no
       retry timeout (2,485 cycles before)
   * - NE-2
     - The top-level cases of NR-6 and NR-8 are built on the earlier rule.
       ``rx_corrupt_resend`` needs the partner's NACK outstanding inside
       frame E, so ``resend_corrupted_marked`` hits nothing.
       ``resend_corrupted`` requires no unmarked NACK after the error and a
       partner retry timeout, and samples the router's outstanding flag a
       cycle after the error, when the error's own request has set it.
     - serious
     - Proposed: aim the fault at a copy whose SDF found a NACK
       outstanding, require NACK(E) after the error and a commit without a
       retry timeout, and sample the flag at the frame stage.
     - ``resend_corrupted`` (fails its case checks), ``resend_corrupted_marked``
       (no copy hit), ``neg_double_faults`` (passes, but its marked checks
       fail as the positive ones do)
   * - NE-3
     - A resend of E hit once after a lane loss now resumes in 5.31 us into
       the router with the router declaring, 4.77 us the other way.
       Derived 7.23 us (8.71 us on two lanes) for NR-6 and 6.53 us
       (8.01 us) for NR-8.
     - minor (two faults)
     - None in the rule. The resume section should give the figure and
       say whether the 5 us bound covers two faults (as for NR-5).
     - ``resend_corrupted``, no retry timeout (34.85 and 33.37 us before)
   * - NE-4
     - The text starts the outstanding NACK when it is sent and keeps it
       at an SDF numbered E in the cycle of any NACK. ``link_rx`` and the
       partner start it at the request and let SDF E end it in the cycle of
       a report. Read literally, the text would bring back the wait of NR-8
       in that cycle. A merged NACK whose other request was ended by SDF E
       before the word left is not outstanding, against the text.
     - minor
     - Proposed: word the rule on requests, with only an unmarked request
       in the same cycle keeping the NACK.
     - none (reasoning in the review)
   * - NE-5
     - Nothing checks the same-cycle priority or the credit condition. The
       link_rx smoke bench passes with SDF E ranked above the request and
       with the end blind to credit.
     - minor
     - Proposed: smoke steps for SDF E inside a frame followed by a bad
       frame E, and for SDF E without credit followed by data outside a
       frame, with both edits planted.
     - link_rx smoke, scratch copies
   * - NE-6
     - The partner model ends the NACK at any SDF numbered E, without the
       credit condition. The message model ends it also at an SDF that made
       its own NACK and makes a merged NACK outstanding at the report. None
       is listed as a departure.
     - minor
     - Proposed: list them. None changes an outcome with a transmitter that
       keeps its credits.
     - none (reasoning in the review)
   * - NE-7
     - A resend of E hit before the earlier NACK(E) is obeyed gets a second
       NACK, which restarts the copy that the first one started (1.3 us in
       the lane kill worked).
     - minor (two faults)
     - None. The receiver cannot tell that its NACK is in flight, and a
       transmitter that ignores it fails (NR-2).
     - none (reasoning in the review)
   * - NE-8
     - A hit on the SDF of a resend while a NACK is outstanding waits for
       the retry timer after any first fault, not only after a lane loss as
       the text says.
     - minor (two faults)
     - Built in the receiver: an erroneous word received while a NACK is
       outstanding makes NACK(E) due again unmarked, and a marked NACK
       still waiting merges with it and loses its mark. No repeat is made
       while an unmarked NACK request waits, nor for 48 clk_core cycles
       after an unmarked NACK is selected, which is 8 cycles below the
       shortest round trip that the specification derives (Link layer,
       NACK hold-off). The rule was shown first in the message model:
       ``msg_hit_on_sdf_no_timer_nack_again``,
       ``msg_hit_on_sdf_two_vc_no_timer_no_align_loss_nack_again``,
       ``msg_hit_on_sdf_twice_no_timer_nack_again`` and
       ``msg_hit_any_twice_no_timer_nack_again`` drain without the retry
       timer, while an end at EDF_ABORT fails to
       (``msg_hit_on_sdf_no_timer_abort_end``).
     - message model ``msg_hit_on_sdf_no_timer`` and the ``*_nack_again``
       runs; the link_rx smoke case of a hit on SDF E with a NACK
       outstanding (a repeat after the hold-off, none within it, a marked
       NACK merged, repeats exactly 51 cycles apart under a stream of
       erroneous words); link pair bench ``ahead_held``, ``marked_alone``,
       ``marked_merged`` and ``repeat_edge`` (``runs/2026-12-24-link-bench-ne8``);
       top-level ``burst255``, no retry timeout after the burst (29 NACKs,
       29 frames resent). Each fails on the receiver without the rule.
   * - NE-9
     - NR-6 and NR-8 above, known issue 4 of the README and the testbench
       description still give the 32 us waits as current.
     - minor
     - Proposed: update them with the fixes of NE-1 and NE-2.
     - none

Each NE row has been acted on as follows. NE-1: the link bench follows the
rule (5a86963). NE-2: the top-level checks follow it (4c27fbd) and the
partner aims its EDF hit at a frame whose SDF found its NACK outstanding
(487912c). With the partner declaring first it hits the first data word of
that frame instead, since the switch NACK aborts it before its EDF, and the
case of NR-6 is shown not to arise in that direction
(``runs/2026-12-24-double-faults-partner-first``). NE-3: listed in the README known issues. NE-4 and NE-8: the
specification words the rule on requests, names unmarked NACKs in the
same-cycle rule and states the SDF hit after any first fault (dbcdcb2,
b8d60e0). NE-5: link_rx smoke steps for a switch in the cycle of SDF E and
for SDF E without credit, each caught by its planted fault (b8d60e0). NE-6:
the partner's departure is listed in the testbench description, and the
message model now ends only a NACK that was outstanding before the SDF
(2813bba). NE-7: no change. NE-9: this table and the README.

Status of the covering tests
----------------------------

The rows above name the test or run that covers each case. These have run on
the design and pass: the multi-lane bench cases ``imitate``, ``kflags``,
``periodic``, ``biterrors``, ``dr09``, ``reset_rx`` and ``reset_core``
(DR-01, DR-09, DR-10, DR-11, R2-1); the link bench cases ``imitate``,
``lost_nack``, ``switch``, ``withhold``, ``reset_a``, ``reset_b``,
``disconnect_a``, ``disconnect_b``, ``stale_answer``, ``splice`` and ``upset``
(DR-01, DR-04, DR-05, DR-08, R2-1, R2-2, R2-3, R2-6); the crossbar bench cases
``dr04``, ``withheld``, ``disconnected``, ``lanes_down`` and ``quiesce``
(DR-04, DR-07, R2-4); the message model (DR-08, R2-1, R2-2, R2-3); the clock
plan run and the whole-image place and route (DR-06); the block RAM check of
the synthesis report (DR-02); and the top-level ``smoke`` scenario with a
port reset in mid-traffic (R2-4). Every top-level scenario has run against
the router and passes: ``rate64`` and ``rate65`` (DR-03), ``standard``,
``credit_withhold`` (DR-04), ``lanekill`` and ``skew16`` (DR-05, DR-09 timing),
``clockstop`` (R2-5), ``bit_errors`` (DR-10), ``imitate`` (DR-01),
``burst255`` and ``burst256``, and the five reset scenarios (R2-4); the
README gives their figures and commit. In ``bit_errors`` the case of DR-09,
a change round whose first ALIGN is lost, resumed 5.13 us after the
declaration from the router at 7819a7f. With the NACK repeated at the
partner's epoch report (9ddc534) it resumed in 4.44 us, but the same rule
cost the clean lane kill a restart of the frame being resent (NR-1), and
``lanekill`` measured 5.09 us into the router on two lanes with skew. With
the repeat bit, at 9700e8e, every top-level scenario but the rate cases of
one VC under the uniform pattern passes: ``lanekill`` resumes between 2.24
and 4.36 us, ``mirror_lanekill`` between 0.82 and 4.15 us, ``bit_errors``
in 3.37 us from the router and 3.72 us into it, ``mirror_bit_errors`` in
3.69 and 4.08 us, and ``reset_lane`` in 2.65 and 2.97 us. The
restart order of R2-5 is checked by an assertion in the clock block in every
top-level run, and its silicon failure cannot be shown by the behavioural
models.

The double faults of NR-4, NR-5, NR-6 and NR-8 have top-level scenarios
since c409838. On the design of ff52c63 three of them waited for a retry
timer (32.82 to 34.85 us). On the receiver of e706041, with the checks of
4c27fbd and the partner aim of 487912c (``runs/2026-12-23-nr-rules-top``),
no double-fault case waits for a retry timer. ``answer_round_lost`` and
``change_aligns_lost`` pass. ``resend_corrupted`` misses 5 us by 0.31 us
into the router with the router declaring first (two whole copies of frame
E on three lanes), which stays listed in the README known issues.
``resend_corrupted_marked`` passes, in 4.24 us from the router with the
router declaring first and 3.02 us with the partner first, where the
partner hits the first data word of the router's first copy of E because
the switch NACK aborts that copy before its EDF. With the partner declaring
first the case of NR-6 does not arise, because the partner's first copy of
E carries no data word before the switch NACK aborts it, and
``resend_corrupted`` checks instead that the next copy finds no NACK
outstanding and is answered at once (4.77 us). No resume bound other than
the requirement's 5 us is used. ``neg_double_faults`` fails exactly its
twenty-one planted checks, among them the earlier rule restored in the
router (``neg_resend_rule``, 34.85 us, and ``neg_resend_rule_rx``, 32.16 us)
and in the partner (``neg_marked_rule_rx``).

Review of broadcast (version 2.0)
---------------------------------

The plan for broadcast messages was reviewed in the same way before its RTL
was written, and the five faults below were fixed in the plan. The models
gained BC frames, the whole-frame withdrawal and BC credits before the RTL
(``runs/2026-12-24-bc-model``). The top-level cases in the last column are
recorded in ``runs/2026-12-24-bc-toplevel``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - BR-1
     - A NACK arrives in the cycle after the BC word of first-time frame 37.
       Cut as a data frame is, the frame is resent with one data word and a
       good CRC-16 and committed as a 4-byte message, shifting every later
       message by a word. A receiver that rejects a short BC frame NACKs
       frame 37 on every resend, and all eight VCs stop with the lanes up.
     - serious
     - A BC frame is never cut. A resend request in any cycle of a
       first-time BC frame withdraws it whole (next, BC credit, frame table
       entry, retry write address), and its message leaves the transmit BC
       queue only at its EDF. A BC frame without exactly two data words is
       a framing error.
     - pipeline model ``pipe_bc`` with a request in every cycle of a BC
       frame, and its planted faults; message model ``msg_bc_fault_cut``;
       unit bench ``bc_link``; top-level ``bc_faults``: NACKs (20 to 47 per
       word) and the retry timer on every word of a first-time BC frame, 228
       frames withdrawn and each message sent again next; map switches land
       on the BC word and both data words but never on the EDF (a listed
       miss), which the switch's own NACK rules out (unit proof
       ``link_switch_proof``); ``bc_faults_br1_switch_due``: map switches
       with each data word and the EDF due (53, 31 and 38, at least 10
       each), none in the EDF's cycle, and each of their 122 frames
       withdrawn whole and sent again next
   * - BR-2
     - Per-output round-robin with whole-message transfers deadlocks: with
       the pointers at output 0 on input 1, output 1 on input 2 and output 2
       on input 0, no source ever holds all its targets.
     - serious
     - One round-robin arbiter over the four sources moves the chosen
       message to all its targets at once.
     - unit bench ``bc_xbar`` (flood from every source, from every start of
       the arbiter); top-level ``bc_flood``: 3,598 messages from all
       partners and the host, none lost, repeated or reordered, every VC
       moving
   * - BR-3
     - Port 2 loses its lanes with its clock running. Its full transmit BC
       queue holds every message until the port-down timeout, or for ever if
       its partner returns no BC credit, and broadcast between ports 0 and 1
       stops.
     - serious
     - A target without room is dropped, counted and traced when it has no
       active lane or has had no room for longer than the stall time.
     - unit bench ``bc_xbar`` (stall and lane drops); top-level ``bc_stall``:
       port 2's lanes cut and a partner withholding BC credit, the other
       ports within 1.88 us, drops counted and traced
   * - BR-4
     - The latency bound held only without faults. A lost BC FCT waits for
       the refresh over nine classes, a corrupted frame with a lost NACK
       delays a queued message about 60 us, and one corrupted frame ahead
       doubles the bound.
     - serious
     - The specification derives the fault-free bound and the figure for
       each single fault, and names the faults the bound does not cover
       (Broadcast, Latency).
     - top-level ``bc_overtake`` (worst 1.949 us on four lanes and 2.349 us
       on three under full load) and ``bc_faults`` (corrupted frame, lost BC
       FCT, lane lost, each within its figure)
   * - BR-5
     - An end of version 1.0 reads a BC FCT as an FCT of VC 0 and gains
       credits it was never granted, overflowing RX VC buffer 0 under load.
     - serious
     - BC frames and BC credits are sent only while the port's broadcast
       enable is set, clear at reset and kept clear facing a version 1.0
       partner.
     - unit bench ``bc_link`` (nothing of broadcast sent towards an end
       whose enable is clear); every top-level scenario of version 1.0 runs
       with the enable clear and the line unchanged; top-level
       ``bc_legacy``: a partner of version 1.0 rules, no BC word on its
       lanes and its data at full rate
