Review of the NACK repeated at the epoch report
===============================================

The rule under review is the last row of the link receiver's event table in
the specification (Link layer, Receiver). When the partner's ALIGN words first
report the current transmit epoch as received after a change, the multi-lane
transmitter strobes ``tx_reported`` and the link layer sends NACK(E) at once,
even while a NACK is outstanding. The rule closes the case of the
specification's section Lane loss and resume, Lost first ALIGN of a change
round, in which the NACK sent at a switch is discarded by a partner that is
still resynchronising.

The review worked the cases below from the specification's text, read the
message model and its run record (link protocol models, section NACK repeated
at the partner's epoch report), and read the RTL change in ``ml_transmit``,
``ml_layer``, ``link_rx`` and ``link_layer``. It added unit bench cases for
the rule to the multi-lane and link benches. The Murphi model was not rerun,
and no top-level run was made for this review.

Figures
-------

Timelines use the figures of the specification's resume budget, on three
surviving lanes with 16 symbol times of skew, from the declaration at end A
(t = 0). Where a case differs on two lanes, both are given.

====================================================== ==========
Step                                                   Time
====================================================== ==========
A's change round leaves                                0.15 us
B's change round leaves (steps 1 to 3)                 0.85 us
flight, skew and deskew of a round to a switch         0.60 us
NACK at once, queue and serialisation                  0.40 us
flight and deskew of a NACK                            0.50 us
frame of 67 words, 3 lanes (2 lanes)                   1.49 us (2.23 us)
flight, deskew and CRC to the commit                   0.50 us
16-row repeat of a change round                        1.07 us
====================================================== ==========

Cases
-----

Clean lane kill, A's base equal to B's E
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the usual case. B switches on A's change round at 0.75 us and sends
NACK(E) of its receiver (E\ :sub:`B`), which reaches A at 1.65 us. B's change
round leaves at 0.85 us and A switches on it at 1.45 us. A resends from its
base, and because B's ACKs were all taken before the kill, base equals
E\ :sub:`B`. The resend of frame E\ :sub:`B` starts at about 1.85 us, and B's
NACK at 1.65 us changes nothing.

A's round after its switch reports B's epoch. It leaves at A's next row
boundary and reaches B at about 2.1 us. B's transmitter strobes, and B's
NACK(E\ :sub:`B`) reaches A at about 3.0 us, 1.15 us into the frame that A is
already resending. A aborts it and starts it again, so B commits at
3.0 + 1.49 + 0.50 = 4.99 us instead of 3.84 us. On two lanes the figures are
5.73 us and 4.58 us, so the derived resume exceeds the specification's 5 us.

No frame is lost, duplicated or reordered, because the receiver commits only
frame E. The loss is time only, equal to the delay between the start of the
resend and the arrival of the repeated NACK. The link unit bench shows it on
the RTL (case ``reported``): a map switch at B gave its first commit after 185
to 187 cycles, and with the strobe 80 cycles after the switch, 267 cycles. The
top-level lane-kill case on two lanes with skew, with the partner model
following the rule, gave 4.53 us against 3.86 us without the rule, and the
mirror of the lost-first-ALIGN case 4.31 us against 4.09 us. Those two
figures come from the top-level runs and were not repeated for this review.
This is finding F1.

First ALIGN of B's change round lost at A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the case the rule was made for, and the specification's table for it
gives 6.71 us for A to B with the rule. A resynchronises until B's repeat,
switches at about 2.5 us and resends from its base. B's switch NACK reached A
while A discarded every word. A's round after its switch reports B's epoch,
and the repeated NACK moves A to E\ :sub:`B`. Where A's base lies one or more
frames behind E\ :sub:`B`, the NACK saves up to one frame per stale frame.
Where base equals E\ :sub:`B`, it restarts frame E\ :sub:`B`, as in the clean
case. The specification's note on this case bounds the restart at 0.31 us,
but that holds only where a stale frame went first. The rule's text is enough
to build this case from.

First ALIGN lost at both ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A's round is lost at B and B's round at A. B switches on A's repeat at
1.82 us and A on B's repeat at 2.52 us. B's switch NACK leaves at 2.22 us and
reaches A at 2.72 us, after A's switch, so it is taken. A's switch NACK
reaches B at 3.42 us, and A commits B's frame at 3.42 + 1.49 + 0.50 = 5.41 us.
A resends B's E from about 2.9 us, and B's repeated NACK, sent on A's report,
reaches A at about 3.6 us and restarts that frame, so B commits at about
5.6 us instead of 4.9 us. Both directions exceed 5 us with or without the
rule. The case takes two corrupted ALIGN words within one repeat period, and
the specification does not say whether the 5 us bound covers it. This is
finding F5.

Repeated NACK crossing a frame in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report reaches B in A's ALIGN round, which is inserted at a row boundary
ahead of the link words queued in A's multi-lane transmitter. A's resend SDF
leaves behind the queue and the three pipeline stages, so in the clean case
the report reaches B before SDF E\ :sub:`B` does. B cannot tell from what it
has received that A is already at E\ :sub:`B`, and the NACK crosses the frame
on the wire. A receiver-side condition therefore misses the case of F1.

Repeated NACK while the partner already resends from E
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is F1 seen from the transmitter. A NACK(n) that finds the transmitter
in frame n aborts it with EDF_ABORT, and the receiver discards the partial
frame without a NACK. The order is kept and nothing is committed twice. Each
such restart costs the part of frame n already sent.

Second lane loss before the epoch report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A takes epoch N + 1 at the first loss and N + 2 at the second, whose change
round may wait up to 12 rows behind the first. B switches to each in turn and
sends a NACK at each switch. A strobes only when B reports N + 2, the current
epoch, and a report of N + 1 that arrives after A moved on gives no strobe.
That follows the text. The resume from the second declaration then runs as in
the clean case, with the same restart. No bench case or model run has two
changes before a report (the model's run with two lane changes was left out
for its run time).

Both ends changing their maps together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When B's receiver switches before B's change round leaves, that round already
reports A's new epoch. A then switches and strobes within a few cycles, and
its link layer sends NACK(E) for the switch and again for the report. In
``link_rx`` the two strobes arrive through separate registers, and the second
NACK is a separate word unless the first is still pending in ``link_tx``. The
partner aborts the resend of frame E a few words after starting it. In the
multi-lane bench case ``reported``, one strobe of three at end B came within
100 ns of B's own switch on each of 30 seeds. The cost is a few words per
change. This is finding F3.

NACK(E) with E equal to the partner's next
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With every frame acknowledged the NACK acknowledges up to next and resends
nothing. The link bench sent the strobe on an idle link and saw NACK(178)
with A's next at 178 and no frame resent. Under load, when a first-time frame
numbered E is in progress, the NACK cuts that frame and resends the part
already sent, another instance of F1. The text of the transmitter rules is
enough for both.

Report in a periodic round instead of the answer round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A receiver sends one round at its switch and none after. A single erroneous
ALIGN word in that round is harmless, because a row of current ALIGN words and
erroneous words is still a round. If the whole answer round is lost or broken,
A keeps repeating its change round every 16 rows and B takes each repeat as a
periodic round of its current epoch, without answering. A's report, and the
strobe, then wait for B's next periodic round, up to 1,024 rows (68 us). If
B's switch NACK was also lost, A's frames to B wait for A's retry timer
(32 us). This takes two faults. This is finding F4.

Retry timer and a full window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repeated NACK makes the NACK outstanding as any other does. The bench
case with a NACK outstanding and lost gave the repeated NACK 5 cycles after
the strobe and B's next commit 156 cycles after it, with no retry timeout at
A. With a full window the transmitter cannot send new frames, and the
repeated NACK moves it to E as in the clean case. A lost repeated NACK is
covered by the retry timer as before. One weakness is older than the rule.
A resend of frame E that is corrupted while the switch NACK is still
outstanding gets no NACK and waits for the retry timer (32 us), because a
NACK stays outstanding until frame E commits. The rule covers this only when
the error comes before the report. This is finding F6.

Refinements
-----------

Two refinements were judged against the cases above.

**Receiver side.** The rule would become "the repeated NACK is sent only if no
SDF numbered E has arrived since the receive map switched". It fails in two
ways. Under the clean case the report overtakes A's resend SDF, so the
condition is still true at the strobe and the NACK still restarts the frame.
It also suppresses a NACK that is needed. Suppose SDF E\ :sub:`B` arrives at B
as a first-time frame after B's switch, and A's own switch, on B's repeat,
then aborts it and rewinds to a base behind E\ :sub:`B`. The condition then
holds the NACK back and the stale frames go first, which is the delay the rule
was made to remove. Deferring the decision until frame E has ended would fix
the second failure but not the first.

**Transmitter side, as worded.** Under this refinement the transmitter
ignores a NACK(n) while it is resending frame n after a resend request. It
fails on a single bit error. A resends from m after NACK(m), and B commits m
to n - 1, which clears its outstanding NACK. A bit error then hits the resent
frame n early. B sends NACK(n), which reaches A while A is still sending n,
and A ignores it. B then drops every later frame until A's retry timer
expires, 32 us later. The same happens when A's map changes again during the
resend, because B discards frame n at its switch and its switch NACK(n) is
ignored.

**Transmitter side, with a marked NACK.** This refinement is sound. The
repeated NACK is marked with bit 1 of byte 2 of the NACK word, a bit now sent
as zero and ignored on receipt. A transmitter ignores a marked NACK(n) if it
has selected SDF n since its last resend request (NACK, map switch or retry
timer). Every other NACK is obeyed as before. The argument is as follows. If
B's switch NACK reached A, it was a resend request made after B's switch. If
it was lost, A was resynchronising, so A's own switch, which is a resend
request, came after B's switch. Either way A's last resend request comes
after B's switch, so any SDF n selected since then reaches B after B's
switch, in order. Ignoring the marked NACK therefore loses nothing that the
NACK would have recovered, except a frame n corrupted after the switch, which
is F6 and waits for the timer with or without the NACK. Ignoring a NACK can
never lose, duplicate or reorder a frame, because the receiver commits only
frame E. The marked NACK still moves A from stale frames to E in the
lost-ALIGN case, and it removes the restart in the clean, crossing and
simultaneous cases (F1, F3). A partner that does not know the mark obeys it
as a plain NACK.

The message model can check this refinement. The NACK word already has a
checker-only ``repeat`` field, so the mark and the transmitter's condition
are a few lines. The model has no time and cannot see the restart. With
rounds on, however, no word fault other than ALIGN loss is enabled, so no
recovery should need the retry timer. A variant with the timer disabled after
a lane change turns "traffic drains" into the check that the NACKs alone
recover. The receiver-side refinement should fail that variant through its
abort case. The transmitter-side refinement as worded needs a bit error or a
second lane change to fail, and neither fits the kept runs within 300 s. A
cover for a marked NACK ignored while frame n is in flight would show that
the condition is reached. These changes to the model were not made or run in
this review.

Message model coverage
----------------------

The message model has both ends change in one step, one ALIGN loss in either
direction, the answer round, and a periodic round only where it reports an
epoch still awaited. It checks loss, duplication, order and deadlock with the
timers on. It has no time, so it cannot show F1 or F3, and the old behaviour
passes every property except the check written for the rule.

============================================ ========================================
Case                                         In the message model
============================================ ========================================
Clean lane kill                              yes, without time
First ALIGN lost at one end                  yes, either direction
First ALIGN lost at both ends                no, one ALIGN loss per run
Repeated NACK crossing a frame in flight     reachable, cost not visible
Repeated NACK during a resend from E         reachable, cost not visible
Second lane loss before the report           no, two-change run left out
Both ends changing together                  yes, the only change modelled
NACK(E) with E equal to next                 yes, a NACK outside base to next is an
                                             error
Report in a periodic round                   yes
Lost answer round                            no, only ALIGN words are lost, one each
Retry timer, full window                     window of 2, timer on
============================================ ========================================

RTL against the rule
--------------------

``ml_transmit`` registers ``partner_ack == epoch`` and strobes ``reported`` on
its rising edge. ``ml_receive`` updates ``partner_ack`` at a switch, from the
change round taken, and at each periodic round, from the lowest lane with a
current ALIGN. ``link_rx`` registers the strobe twice, beside the switch, and
``nack_now`` takes it with ``up`` and without regard to ``nack_outstanding``.
The NACK carries E at the pick, and the strobe does not make the end's own
transmitter resend. This matches the rule. A frame committed between the
pick and the NACK's departure leaves the NACK one behind E (seen once in 30
seeds of the link bench). The partner then resends one frame that B drops as
a duplicate, as for any other NACK.

The edge also fires if ``partner_ack`` leaves the current epoch and comes
back without a change at this end, for example after a reset that clears the
partner's receive epoch. The text asks for a strobe only after a change. Every
reset that clears a link layer disconnects the port, so ``up`` is low and no
NACK follows, and the mismatch has no effect (F7).

The diff against 3bfb471 also changes ``link_tx`` in ways that are not part
of the rule. The transmit half follows ``up`` a cycle late, the retry buffer
is written from OUT, packet tracking moves a cycle later, and an ``in_flight``
count replaces ``next - base``. Those changes were not reviewed here.

Findings
--------

Severity is serious where a requirement breaks, and minor where margin or
bandwidth is lost or two faults are needed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Case
     - Severity
     - Proposed fix
     - Test or run
   * - F1
     - Clean lane kill with A's base equal to B's E. The repeated NACK
       reaches A about 1.15 us into its resend of E and restarts it. The
       derived resume is 5.73 us on two lanes and 4.99 us on three lanes.
     - serious
     - Mark the repeated NACK (byte 2 bit 1). The transmitter ignores a
       marked NACK(n) if it has selected SDF n since its last resend
       request. Change the specification's event table and transmitter
       rules, ``link_rx``, ``link_tx`` and the partner model.
     - link bench ``reported`` (185 to 187 cycles, 267 with the strobe);
       top-level lane-kill case on two lanes (4.53 against 3.86 us)
   * - F2
     - The receiver-side refinement holds back a needed NACK when SDF E
       arrived and A's own switch then aborted it. The transmitter-side
       refinement as worded ignores the NACK for a bit error in a resent
       frame. Both make the link wait for the retry timer.
     - serious, if adopted
     - Adopt neither as worded. Use the marked form of F1.
     - proposed model variant with the timer off after a lane change
   * - F3
     - Both ends change together. The switch NACK and the report NACK leave
       within a few cycles, and the partner restarts frame E a few words in.
     - minor
     - Covered by F1. Without F1, drop the report NACK when a NACK with the
       same E was sent within the last 16 cycles.
     - multi-lane bench ``reported``, 1 strobe in 3 at end B within
       100 ns of the own switch on 30 seeds
   * - F4
     - The whole answer round is lost. The report waits for the partner's
       periodic round, up to 68 us, and a lost switch NACK waits for the
       retry timer.
     - minor
     - A receiver answers with one round when a round of its current epoch
       arrives less than 1,024 rows after the last one, because that round
       is a repeat of a change round.
     - none yet
   * - F5
     - The first ALIGN is lost at both ends. Resume is about 5.4 and 5.6 us
       with the rule, and above 5 us without it.
     - minor
     - State in the specification whether the 5 us bound covers two
       corrupted change ALIGN words, and measure the case if it does.
     - none yet
   * - F6
     - A resend of frame E is corrupted while the switch NACK is still
       outstanding. No NACK follows, and the resend waits for the retry
       timer (32 us).
     - minor
     - Record the limit in the specification's resume section. A change to
       the outstanding rule would need its own review, because of the
       full-window deadlock that the rule prevents.
     - none (``lost_nack`` covers only the timer path of a lost NACK)
   * - F7
     - The strobe also fires when ``partner_ack`` returns to the current
       epoch without a change, for example after the partner's reset.
     - minor
     - None needed while ``up`` gates the NACK. Otherwise clear the edge
       register only at a change of ``epoch``.
     - none

Review of the marked NACK
-------------------------

The fix of F1 marks the repeated NACK with bit 1 of byte 2, and a
transmitter takes a marked NACK(n) as an ACK(n) when it has selected SDF n
since its last resend request. The specification's link layer (Receiver, and
Transmitter and retry), the message model and its run record (link protocol
models, section Repeat bit on the NACK of the report) and the RTL change in
``link_rx``, ``link_tx`` and ``link_layer`` were read. The cases below were
worked from the specification's text alone. The link bench was given cases
written from the same text, and they ran on the RTL. The Murphi model and
the top-level testbench were not rerun for this review, so their figures
below are those of the change's own run record.

Timelines use the figures table above on three lanes, two lanes in
parentheses, from the declaration at end A (t = 0). As in the
specification's resume budget, a resend starts when its request takes effect.
Frames from A to B are numbered from 38, and B's E is 40 unless a case says
otherwise. The record is the set of SDF numbers that A has selected since its
last resend request.

Clean lane kill, base equal to E
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ==================================================================
Time (us) Event
========= ==================================================================
0.15      A's change round leaves; frame 40 goes on in its first sending
0.75      B switches on A's round, discards frame 40 and sends NACK(40)
          without the mark
1.45      A switches on B's round (a request), aborts the frame in
          progress and resends from 40; record {40}
1.65      B's NACK(40) reaches A and is obeyed (a request); record cleared,
          EDF_ABORT and SDF 40 at once; record {40}
2.1       A's answer round reports B's epoch; B strobes
3.0       marked NACK(40) reaches A; 40 is in the record, so it acts as
          ACK(40) and frame 40 goes on
3.64      B commits 40 (4.38 us on two lanes)
========= ==================================================================

No frame is lost, duplicated or reordered. Before the mark the same NACK
restarted frame 40 at 3.0 us and B committed at 4.99 us (5.73 us). The
unmarked pair of A's own switch and B's switch NACK still costs up to 0.2 us
of frame 40, as it did before the repeated NACK existed. The link bench case ``reported``
now gives 187 cycles from a switch at B to its first commit both with and
without a strobe 80 cycles after the switch (267 cycles before the mark).
The change's own record gives ``lanekill`` a worst resume of 4.36 us into
the router on two lanes. The rule's text is enough to build this case from.

Lost first ALIGN at the router and at the partner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the router, A loses the first ALIGN of B's change round and base is 39,
because B's ACK(40) reached A while A was resynchronising.

========= ==================================================================
Time (us) Event
========= ==================================================================
0.75      B switches and sends NACK(40); it reaches A at 1.65 and is
          discarded while A resynchronises
2.52      A switches on B's repeat (a request) and resends from 39;
          record {39}
4.01      A selects SDF 40 in its go-back-N resend; record {39, 40}
4.72      marked NACK(40) reaches A and acts as ACK(40)
6.00      B commits 40
========= ==================================================================

With base at 38, SDF 40 is not yet selected at 4.72 us, so the marked NACK is
obeyed and B commits at 6.71 us, the specification's figure, instead of
7.49 us without it. The mark therefore keeps the resend that the repeated
NACK exists for. Both figures exceed 5 us, as the specification's resume
section says, and the case is measured there (``bit_errors``, 3.37 and
3.72 us in the change's record).

At the partner, B loses the first ALIGN of A's round and switches on A's
repeat at 1.82 us. Its switch NACK(40) reaches A at 2.72 us and is obeyed,
since A's receiver switched at 1.45 us and is no longer resynchronising. A's
answer round reaches B after B's switch, and the marked NACK(40) reaches A at
about 3.0 us with 40 in the record, so it acts as an ACK. B commits at
about 4.7 us, as without the repeated NACK. Where A's answer round instead
completes B's resynchronisation, B switches and sees the report in one round,
the two NACK requests merge and the NACK leaves unmarked, as the text asks.
No frame is lost, duplicated or reordered in either direction.

SDF n selected before the last request only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the lost-ALIGN case with base at 38. Frame 40 was sent for the first
time before the kill and discarded by B at its switch. A's switch at 2.52 us
clears the record, and at 4.72 us A is resending 39. The marked NACK(40) is
obeyed, A ends 39 with EDF_ABORT and resends from 40. Ignoring it would have
been wrong, because the only SDF 40 that A had selected reached B before
B's switch. The link bench case ``marked_obeyed`` forges this on the line
with a NACK and with a map switch as the request.

Two lane losses before the epoch report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane X is declared at 0 and lane Y at 0.5 us. A takes its second epoch at
0.95 us (12 rows after its first round), B at 1.65 us.

========= ==================================================================
Time (us) Event
========= ==================================================================
0.5       A's receiver loses lane Y of its map and resynchronises; B's
          first round (with lane Y) cannot complete at A
0.75      B switches to A's first epoch, NACK(40), discarded at A at 1.65
1.55      B switches to A's second epoch, discards frame 40, NACK(40)
2.25      A switches to B's second epoch (a request); record {40}
2.45      B's second NACK(40) is obeyed; record {40}
2.9       A's round reports B's current epoch; B strobes
3.8       marked NACK(40) acts as ACK(40)
4.44      B commits 40, 3.94 us after the second declaration
========= ==================================================================

A report of B's first epoch gives no strobe, because B has moved on. If A
declares lane Y late and takes its second epoch at 2.6 us, the marked
NACK(40) still acts as ACK(40) at 3.8 us, but B's switch to that epoch at
3.2 us has already discarded the SDF 40 that A selected at 2.25 us. B's
switch NACK, unmarked, reaches A at 4.1 us and is obeyed, so nothing is
lost. The specification justifies the rule with "that last request came
after the partner's receiver switched", and this case shows that it holds
only for the switches made before the partner sent its repeat. The rule is
still sound, because every later switch sends its own unmarked NACK. This is
finding F9. Neither the message model (its run with two lane changes is left
out) nor a bench case has two changes before a report.

Marked and unmarked NACKs of other numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One direction of a link delivers in order, and B's NACK numbers never fall
within a session, so a marked NACK can only follow or precede an unmarked one
with a number at least as high. An unmarked NACK(40) followed by a marked
NACK(42), after B committed 40 and 41, is taken as ACK(42) if SDF 42 is in
the record and otherwise obeyed, which skips the resend of 41 that B already
holds. A marked NACK(40) followed by an unmarked NACK(41) for a bad frame 41
leaves the second always obeyed. A marked NACK one behind E (a frame
committed between the pick and the departure) costs at most one duplicate
frame, as for any NACK. When the report and another NACK request meet before
the word leaves, one unmarked NACK goes out. The bench case ``mark_sent``
checks that in the same cycle and in both orders while B's line is stalled.
Both ends changing together (F3) then leaves either one unmarked NACK or an
unmarked NACK followed a few cycles later by a marked one, which is ignored
once A has selected SDF E, so F3's restart is at most a few words.

Marked NACK lost on the wire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Taking the lost-ALIGN case with base at 38, A resends 38 and 39, which B
drops as duplicates with ACK(40), and then 40 itself. B commits at about
7.5 us. No retry timer is needed, because a go-back-N resend from base
always reaches E. Without stale frames the loss costs nothing. The case needs
a second fault. The bench cannot drop a marked NACK on purpose, because the
line's NACK drop matches byte 2 equal to 1 only, and the message model has no
word loss with rounds.

Retry timer and a full window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A retry timeout is a resend request and clears the record. With B's ACKs
lost and the window full, A resends from base after the timeout, and a
marked NACK(base) arriving during that resend acts as an ACK. The bench
case ``marked_ignored`` shows this with a timeout as the request.

The weakness of F6 grows with the mark. After B's switch its NACK(40) stays
outstanding until 40 commits. If A's resend of 40 is corrupted after A
selected it, B sends no NACK, and the marked NACK of the report now acts as
an ACK, so only A's retry timer recovers frame 40. Before the mark, the
repeated NACK restarted the frame whenever the error came before the
report. The link bench case ``reported_timer`` measured B's next commit
2,485 to 2,486 cycles (33.1 us) after the strobe, one timeout each, in three
rounds. With the mark planted away (every NACK obeyed), the same case
commits 157 cycles after the strobe. The behaviour follows from the
specification's rules for an outstanding NACK and for a marked NACK, but
its resume section does not state it. It needs a bit error in the resent
frame as well as the lane loss. This is finding F8.

Link reset in between
~~~~~~~~~~~~~~~~~~~~~

A link reset clears link state and numbers restart at 0. If the record
survived the reset, a SDF 3 selected before the reset would make a marked
NACK(3) of the new session act as an ACK before A had sent the new frame 3,
and that frame would wait for the retry timer. ``link_tx`` clears the record
with the rest of the session. The specification does not list the record
among the state that a reset clears. A strobe while the link is down gives
no NACK, since the new session starts from E = 0 (F7). This is part of
finding F9.

Message model coverage of these cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ========================================
Case                                         In the message model
============================================ ========================================
Clean lane kill                              yes, without time
Lost first ALIGN at either end               yes, one ALIGN loss per run
SDF n selected before the last request only  reachable with a stale frame, no cover
Two lane losses before the report            no, the run is left out
Marked and unmarked NACKs, merged requests   merge yes (FAULT=11 fails without it)
Marked NACK lost on the wire                 no word loss with rounds
Retry timer, full window                     window of 2, timer on and off
Resend of E corrupted after selection (F8)   no, said in the run record
Link reset in between                        no, the reset run was not decided
============================================ ========================================

RTL of the marked NACK
~~~~~~~~~~~~~~~~~~~~~~

``link_rx`` marks the NACK of a report alone. A switch or a NACK of an
erroneous frame in the same cycle removes the mark, and ``link_tx`` keeps it
on a pending NACK only while every request merged into it was a report.
``link_tx`` keeps a 32-bit record indexed by the low five bits of the
sequence number. The record is set at the pick of any SDF, cleared whole at
an obeyed in-range NACK, a map switch, a retry timeout or a session clear,
and the slot of next is cleared as next advances onto it. With a window of
24 a set slot can only belong to the frame that carries that number. An SDF
picked in the cycle of a request is not recorded, and a marked NACK taken as
an ACK moves base and the resend pointer as an ACK does. This matches the
rule. One difference from the documents was found. ``ev_nack_received``
also counts a marked NACK taken as an ACK, and the register reference says
nothing on whether NACKS_RECEIVED includes it (F10). The timing of the new
32-to-1 select on the acknowledge path was not looked at.

Bench cases
~~~~~~~~~~~

The link bench's transmitter monitor now follows the rule. It keeps the
SDFs sent since the last NACK it saw obeyed, map switch or retry timeout,
takes a marked NACK for one of them as an ACK, and accepts either outcome
within the abort grace of a request, where the pipeline hides the order.
The first part of the case ``reported`` strobed the report with no request
at A, which the specification excludes. A's ALIGN words report B's epoch only
after A's receiver switched, and that switch is a resend request at A, so the
part now sends a switch to A 80 cycles before the strobe. Its strobes under
load still come without a switch at A, which is harmless there because they
check only when B's NACK leaves. The weakness that the old premise showed is kept
as ``reported_timer``, which checks the behaviour that the rules give (F8).

=================== ================================================ =========== =========================
Case                Stimulus                                         Result      Planted edit that fails it
=================== ================================================ =========== =========================
``marked_ignored``  marked NACK(n) with SDF n selected since a NACK, 15 of 15    every NACK obeyed
                    a map switch, a retry timeout or in its first    ignored
                    sending
``marked_obeyed``   marked NACK(base + 2) during the resend of base  10 of 10    record not cleared at a
                    after a NACK or a map switch                     obeyed      request
``unmarked_obeyed`` unmarked NACK(n) with SDF n selected since the   12 of 12    the record applied to
                    last request                                     obeyed      unmarked NACKs
``mark_sent``       report alone, switch alone, both in one cycle,   18 of 18    mark never sent; switch
                    each while the other waits, report with an       as given    in the same cycle keeps
                    error NACK outstanding                                       it; a merge keeps it
``reported_timer``  resend of E corrupted after a switch at B, then  33.1 us,    every NACK obeyed; mark
                    the report                                       1 timeout   never sent
=================== ================================================ =========== =========================

Each planted edit was made in a copy of ``rtl/link`` and failed the case
named with the case's own check. The whole bench, with the five cases added
to its list, passed (27 cases and 35 negative checks).

Findings on the marked NACK
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Case
     - Severity
     - Proposed fix
     - Test or run
   * - F8
     - Lane kill with A's resend of E corrupted after A selected it. B's
       switch NACK is outstanding and the marked NACK acts as an ACK, so
       frame E waits for the retry timer (33.1 us from the report). Before
       the mark the repeated NACK recovered it when the error came before
       the report.
     - minor (two faults)
     - End the outstanding NACK when an SDF numbered E arrives, so that a
       bad resend of E gets a NACK at once. A duplicate is still never
       answered with a NACK, so the full-window deadlock stays closed. Model
       it first with a word fault among the rounds. Until then, state the
       32 us case in the resume section.
     - link bench ``reported_timer``
   * - F9
     - The text's argument covers only the partner's switches before its
       repeat (two lane losses, A's second change late), does not say that
       an ignored or stale NACK is not a request, and does not say that a
       link reset clears the record.
     - minor
     - Add to the rule that every later switch of the partner sends its own
       unmarked NACK, that a request is a NACK obeyed, and that a link reset
       clears the record.
     - none (reasoning above)
   * - F10
     - NACKS_RECEIVED and ``ev_nack_received`` count a marked NACK taken as
       an ACK, and the register reference does not say so.
     - minor
     - Say in the register reference that every NACK received is counted,
       a repeat taken as an ACK included.
     - none
