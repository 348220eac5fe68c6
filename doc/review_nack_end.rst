Review of the outstanding NACK that ends at SDF E
=================================================

The rule under review changes when the link receiver holds back a NACK. In
the specification (Link layer, Receiver) a NACK is now outstanding from when
it is sent until a later SDF numbered E starts a frame or frame E is
committed, where before only the commit ended it. The NACK of the partner's
first report of the new transmit epoch, marked as a repeat and sent alone,
never makes a NACK outstanding, where before it did. Together the two parts
let a resend of frame E that goes wrong get NACK(E) at once, which closes the
32 us waits of review rows NR-6 and NR-8 and the erased row of NR-4. The
change (e706041) touches ``link_rx``, the partner model and the
specification's sections Receiver and Transmitter and retry.

The cases below were worked from the specification's text, from ``link_rx``
and ``link_tx`` cycle by cycle, and from the partner model
(``tb/partner/link.cpp`` and the order in which ``tb/partner/partner.cpp``
hands it words and strobes). The message model and its run record
(``runs/2026-12-23-nr-model``) were read, and the Murphi model was not rerun.
The link_rx smoke bench, the link bench and eleven top-level scenarios were
run on e706041 for this review, and a few probes were made in scratch copies
outside the tree. Their results are under Runs.

Timelines use the figures table of the review of the NACK repeated at the
epoch report (``doc/review_nack_repeat.rst``, Figures), on three surviving
lanes with 16 symbol times of skew and two lanes in parentheses, from the
declaration at end A (t = 0). Frames from A to B are numbered from 38 and
B's E is 40 unless a case says otherwise. The record is the set of SDF
numbers that a transmitter has selected since its last resend request.

The receiver in the RTL
-----------------------

A word that the multi-lane layer presents in cycle n sits in the input
register in n + 1 and in the decode register in n + 2, where the frame stage
acts on it. At the end of n + 2 the frame state, ``nack_outstanding`` and
``nack_request`` are written. ``link_tx`` sees the request in n + 3 and
picks the NACK word in that cycle if the multi-lane queue has room, and
otherwise holds it as pending and merges later requests into it. The map
switch and the report strobe pass through the same two registers beside the
words.

At the end of the frame-stage cycle the outstanding bit is written with this
priority:

1. A commit clears it.
2. An unmarked NACK request sets it. That is a switch, or a fault (a bad
   frame, an erroneous word in a frame, a framing error) while none is
   outstanding (``nack_other``).
3. An SDF numbered E that starts a frame (``sdf_expected``, which needs
   ``credit_ok``) clears it.

The report alone makes a marked NACK (``nack_repeat``) and never sets the
bit. Not every pair can meet in one cycle. A commit comes from an EDF and
``sdf_expected`` from an SDF, so the first and third never meet. A switch
never comes with a word, because ``ml_receive`` takes one action per cycle,
a switch is an action of its own, and the cycle after it reads nothing. The
second rule over the third is therefore reached from outside only by an SDF
inside a frame, the one word that both makes a request and starts frame E.
A report can come with any word, because ``ml_transmit`` strobes it two
cycles after ``ml_receive`` takes the round.

Cases
-----

Clean lane kill, A's base equal to B's E (NR-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ==================================================================
Time (us) Event
========= ==================================================================
0.75      B switches on A's change round, discards frame 40 in progress and
          sends NACK(40), outstanding. The tail of frame 40 that follows
          is data outside a frame, dropped without a NACK
1.45      A switches on B's round (a request), aborts the frame in
          progress and selects SDF 40; record {40}
1.65      B's NACK(40) reaches A and is obeyed: EDF_ABORT, SDF 40 again;
          record {40}
1.95      SDF 40 of the first copy reaches B and ends the switch NACK
2.1       A's answer round reports B's epoch. B strobes and sends the
          marked NACK(40), which is not outstanding
2.15      EDF_ABORT of the first copy (discarded, no NACK) and SDF 40 of
          the second
3.0       the marked NACK(40) reaches A; 40 is in the record, so it acts
          as ACK(40)
3.64      B commits 40 (4.38 us on two lanes)
========= ==================================================================

The rule does not bring back the restart of NR-1. That restart came from a
transmitter that obeyed the repeat, and the transmitter rule is unchanged.
In a lane change without a fault B sends the same two NACK words as before,
because after SDF E has ended the switch NACK the only words that B can
receive are the rest of frame E, or an EDF_ABORT followed by an SDF numbered
E or lower. None of them makes a NACK. The words that the switch cut (the
tail of the frame in progress) arrive before any SDF sent after A's change,
so they meet the switch NACK still outstanding. The top-level ``lanekill``
scenario on e706041 resumed in 2.24 to 4.36 us, the range recorded for
9700e8e.

Resend of E corrupted while the switch NACK is outstanding (NR-6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here A is the receiver. Frames from B to A are numbered from 110, and A's E
is 112.

========= ==================================================================
Time (us) Event
========= ==================================================================
1.45      A switches and sends NACK(112), outstanding. The rest of the
          resend that B started at its own switch (0.75) arrives as data
          and an EDF outside a frame, then SDF 113, all dropped without a
          NACK
2.35      NACK(112) reaches B and is obeyed: EDF_ABORT, SDF 112
2.85      SDF 112 reaches A and ends the NACK
4.34      the EDF of 112 arrives erroneous. ``link_rx`` counts a CRC
          error, finds no NACK outstanding and requests NACK(112), which is
          outstanding again
5.24      NACK(112) reaches B, which aborts the frame in progress and
          resends from 112. The first-time frames that B sent after 112
          reach A before the abort and are dropped without a NACK
5.74      SDF 112 ends the NACK
7.23      A commits 112 (8.71 us on two lanes)
========= ==================================================================

Nothing is lost, duplicated or reordered, because A commits only frame 112
and then the frames after it in order, and the frames that B resends behind
112 are dropped or committed as for any NACK. Before the change frame 112
waited for B's retry timer, and ``resend_corrupted`` measured 34.85 and
33.37 us into the router. On e706041 the router sent NACK(197) 0.05 us after
its CRC error, no retry timer expired, and the resume into the router was
5.31 us with the router declaring and 4.77 us with the partner declaring.
In the first, the router's switch NACK(197) left at 0.640 us, its marked
NACK(197) at 1.440 us (taken as an ACK by the partner) and NACK(197) for the
hit at 3.027 us, and the router committed at 5.307 us. That figure is above
5 us (finding NE-3). The scenario's own checks fail, because they still
require the retry timer (NE-2).

Resend of E corrupted after it was selected (NR-8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the clean lane kill above with the second copy of frame 40 hit in
its EDF at B.

========= ==================================================================
Time (us) Event
========= ==================================================================
1.95      SDF 40 of A's first copy ends B's switch NACK
2.1       the marked NACK(40) leaves B and is not outstanding
3.0       the marked NACK(40) acts as ACK(40) at A
3.64      the EDF of the second copy arrives erroneous; B requests an
          unmarked NACK(40) at once
4.54      NACK(40) reaches A. It is unmarked, so it is obeyed although 40
          is in the record; A aborts the frame in progress and resends
          from 40
5.04      SDF 40 ends B's NACK
6.53      B commits 40 (8.01 us on two lanes)
========= ==================================================================

Under the earlier rule a NACK was still outstanding at 3.64 us, the switch
NACK until a commit and the marked NACK as well, so B sent nothing and frame
40 waited for A's retry timer, 33.1 us after the report in the link bench.
The link bench case ``reported_timer``, which builds this case on the RTL,
now gives B's next commit 167 to 168 cycles (2.2 us) after the strobe with no
retry timeout, and fails because it still expects one (NE-1). The top-level
``resend_corrupted_marked`` no longer builds the case at all (NE-2). Where
the hit comes before the report, as in the earlier review, the unmarked NACK
for the hit leaves first and the marked one is then taken as an ACK or
obeyed, and either way frame 40 follows the unmarked one.

Whole answer round lost (NR-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partner declares first. Its answer round, the first round to report the
router's epoch, is lost on every lane, so the router repeats its change round
every 16 rows and strobes the report only at the partner's next periodic
round. The erased round reaches the router as a row of erroneous words, and
where it falls inside the partner's resend of the router's E it discards that
frame. The figures are from ``answer_round_lost`` on e706041, from the
router's declaration.

========= ==================================================================
Time (us) Event
========= ==================================================================
0.053     the router switches and sends NACK(197), outstanding
0.48      the partner resends from its base at its own switch, and from
          197 at 0.68 us on the router's NACK. An SDF 197 of these copies
          ends the router's NACK
1.040     the erased row falls inside frame 197. The router counts a CRC
          error and sends NACK(197) at once
1.493     the partner obeys it and aborts its frame in progress
3.307     the router commits 197
69.134    the report strobes, 68.51 us after the answer round. The
          marked NACK(241) leaves at 69.227 us without making a NACK
          outstanding
========= ==================================================================

The resume into the router fell from 34.36 to 3.31 us, and every check of the
scenario passes. By the budget a row erased inside frame E costs at most
0.40 + 0.50 + 1.49 + 0.50 = 2.89 us after the row (3.63 us on two lanes). A
row that falls before SDF E is dropped with the frame it hits while the
switch NACK is outstanding, and one that falls outside a frame is ignored.
The report still waits for the periodic round and the change round still
repeats 65 times, which is the part of NR-4 that its proposed fix addresses.
Under the earlier rule the late marked NACK also made a NACK outstanding 69 us
after the change, so one more fault at that moment would have waited for the
timer. That exposure is gone.

SDF E during a resend for another reason, then the earlier NACK obeyed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean lane kill already contains this case. A's own switch at 1.45 us is
a resend for another reason, its SDF 40 reaches B at 1.95 us and ends B's
switch NACK, and A's obeying of that earlier NACK at 1.65 us aborts the copy,
whose EDF_ABORT reaches B at 2.15 us. An EDF_ABORT never makes a NACK, so
without a further fault B sends nothing, as under the earlier rule, and the
first copy costs its 0.2 us.

Now let the first copy be hit at B between 1.95 and 2.15 us.

========= ==================================================================
Time (us) Event
========= ==================================================================
2.05      a data word of the first copy arrives erroneous. No NACK is
          outstanding, so B requests NACK(40)
2.15      EDF_ABORT of the first copy (no NACK) and SDF 40 of the second,
          which ends B's new NACK
2.95      NACK(40) reaches A 1.3 us into the second copy; A aborts it and
          resends from 40, clearing and then refilling its record
3.0       the marked NACK(40) finds 40 in the record and acts as ACK(40)
3.45      EDF_ABORT of the second copy and SDF 40 of the third reach B
4.94      B commits 40 (5.68 us on two lanes)
========= ==================================================================

Under the earlier rule the switch NACK was still outstanding at 2.05 us, so
the hit made no NACK, the second copy was unharmed, and B committed at
3.64 us (4.38 us). The receiver cannot tell that a resend already on its way
will replace the copy that was hit, so each NACK that the rule adds can cost
one restart of the copy in flight, here 1.3 us (NE-7). The case needs two
faults, the lane loss and the hit.

When frame 40 is short enough to commit from the first copy before the
EDF_ABORT arrives, B's E moves to 41. The second copy of 40 is then a
duplicate that B drops with ACK(41), and the frames after it are committed
or dropped by number as for any resend. In every variant B commits only
frame E, so no frame is lost, committed twice or reordered.

SDF E in the same cycle as a switch or a report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A switch and a word do not reach ``link_rx`` in one cycle from
``ml_receive``. If a bench that drives ``link_rx`` directly presents them
together, the switch forces the frame state to IDLE, the SDF numbered E
starts frame E, and the switch NACK stays outstanding by the priority above.
A fault in that frame then gets no NACK of its own, but the unmarked switch
NACK is on its way and restarts E. In the partner model the multi-lane
receiver hands over the switch as an item ahead of the words that follow it,
so ``map_switch`` runs first and the SDF after it ends the NACK. That is what
``link_rx`` does with a word one cycle after a switch.

A report in the cycle of SDF E gives ``nack_other`` low, so ``link_rx``
sends the marked NACK and ``sdf_expected`` ends the switch NACK. Take the
clean kill with B's strobe at the cycle in which SDF 40 of A's first copy
reaches B's frame stage. B's switch NACK ends and the marked NACK(40) is not
outstanding, so a later hit in frame 40 is answered at once. The partner
model applies the reports of a batch before its words and
``epoch_reported`` leaves ``nack_outstanding`` alone, so the order does not
matter there and the result is the same. The specification says that an SDF
numbered E arriving in the same cycle as a NACK is sent does not end it.
Read with the marked NACK included, that would keep B's switch NACK
outstanding, the marked NACK would act as ACK(40) at A, and a later hit in
frame 40 would wait for the timer as NR-8 did. The RTL and the partner are
right and the text needs the word "unmarked" (NE-4).

The outstanding bit is written with the request, while ``link_tx`` may hold
the NACK word for a few cycles when the multi-lane queue is full. An SDF
numbered E that reaches the frame stage in that time ends a NACK that has not
left yet. The NACK then leaves, is obeyed and restarts E. A fault in frame E
before that gets a second NACK, as in the hit worked above, and nothing else
changes. The partner behaves the same, since it sets ``nack_outstanding``
with ``nack_due`` and picks the word later. The specification says "from
when it is sent" (NE-4). In the same interval a marked request can merge into
the pending unmarked NACK whose bit an SDF E has just cleared. The word then
leaves unmarked and is not outstanding in either the RTL or the partner,
whereas the text says that a merged NACK is outstanding. This too is
harmless.

SDF inside a frame that is itself numbered E
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame 40 is in ACCEPT at B with no NACK outstanding. A's base is 40, a resend
request at A aborts the frame, and the EDF_ABORT is lost on the line (words
are lost only in the link bench's channel and the message model, since a bit
error on the link leaves an erroneous word in its slot). SDF 40 of the
restart reaches B's frame stage in cycle c. It is an SDF inside a frame, so
``nack_needed`` is set, and since none is outstanding the request is unmarked
and sets the bit. The same SDF numbered E with credit starts frame 40 from
``committed_end``, so the words of the old copy are overwritten.
``sdf_expected`` is lower in priority and the NACK stays outstanding.
NACK(40) reaches A about 0.9 us later, while A is still sending that copy, so
A aborts it and sends 40 again. B discards the aborted copy without a NACK
and commits the next one, and the case costs a restart of about 0.9 us. A
short frame that B commits before the NACK arrives is sent again and dropped
as a duplicate. If the copy started in cycle c is hit, B sends nothing more,
but the unmarked NACK(40) made in cycle c is already on its way and restarts
40 without the timer.

With a NACK already outstanding in cycle c, the SDF makes no request, and
``sdf_expected`` ends the NACK, so a hit in the new copy is answered at once.
The partner model snapshots ``nack_outstanding`` before it handles the SDF
and clears it only if it was set, which gives the same two outcomes. The
message model calls ``nack_once`` and then clears ``waiting`` at the same
SDF, so it ends the NACK that the SDF itself made (NE-6). Its passing runs
therefore check a receiver that sends one NACK more in this case than the
RTL does. The RTL's choice is safe by the argument above, and the model's
is too.

Lost NACK with a full window and duplicates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A's base is 100 after ACK(100), and the ACK(104) that followed was lost. B
has committed 100 to 103, so its E is 104. A data word of frame 104 is hit
and B's NACK(104) is lost. A sends 105 to 123, which B drops without an ACK
or NACK, and stops with 24 frames in flight. A's retry timer expires 32 us
after base last advanced, and A resends from 100. B drops 100 to 103 as
duplicates with ACK(104) every time. The first ACK(104) moves A's base, which
reloads the timer, and moves the resend pointer to 104 if it is still behind.
SDF 104 then ends B's NACK, frame 104 commits, and 105 to 123 follow. Nothing
is lost, duplicated or reordered, and duplicates still never get a NACK, so
the deadlock that rule prevents stays closed. If the resend of 104 is hit
again, the new rule answers at once, about 2.9 us to the commit, where the
earlier rule waited for a second timeout. If the SDF of the resend is hit,
both rules wait for the timer again. A lost NACK alone still waits for the
timer by design (``lost_nack``, first commit 33.7 us after the error).

Link reset during an outstanding NACK
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``session_clear`` clears ``expected``, ``nack_outstanding`` and ``ack_due``
ahead of every other update, and ``nack_request``, ``nack_repeat`` and
``resend_request`` are gated by it. ``link_tx`` follows a cycle late and
clears its pending NACK, its mark and the record of selected SDFs. A NACK
requested in the cycle before the clear is offered to the multi-lane layer
only while ``up`` is high, and if it leaves it carries the old E. A partner
that is still up may obey it, but the LINK_RESET behind it clears the
partner's link state before either end is up again. The new session
starts with E at 0 and nothing outstanding, and ``sdf_expected`` is gated by
``up``, so nothing received during the handshake changes the bit. The
partner's ``clear_state`` clears ``nack_outstanding``, ``nack_due``,
``nack_repeat`` and the record. The specification covers the bit under
clearing the link state. No difference was found.

SDF E without credit
~~~~~~~~~~~~~~~~~~~~

``link_rx`` ends the NACK only at an SDF numbered E that finds credit, which
matches "starts a frame". An SDF numbered E without credit is a sequence
error, requests a NACK if none is outstanding, and leaves an outstanding one
in place. A transmitter that keeps to its credits never sends one. The
receiver's outstanding count for the VC is granted minus committed, and
frame E consumed a credit at its first SDF and is not yet committed, so a
resend of E always finds credit, and a withdrawn frame restores its credit
at the transmitter. The partner model ends the NACK at any SDF numbered E,
because its receiver checks credit only at the commit, where it counts a
violation. The two differ only for a transmitter that breaks the credit
rule, and the partner would flag that anyway (NE-6). The link_rx smoke bench
passes with the end made blind to credit, so nothing checks the condition
(NE-5).

Both ends changing together (NR-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When B's receiver switches before its change round leaves, A's switch and
report come from one round, two cycles apart at ``link_rx``. A sends the
unmarked switch NACK and, unless the two merge in ``link_tx``, a marked NACK
a few cycles later. Only the first is outstanding now. B obeys the first,
aborts and selects SDF E, and takes the second as an ACK once SDF E is in
its record, or obeys it and restarts E a few words in if it arrives before
the SDF is selected. The NACK words and their marks are as before, so the
cost of NR-3 is unchanged. At A, SDF E of B's resend ends the switch NACK,
and a later hit is answered at once.

Hit on the SDF of a resend
~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the case that still waits for the timer. B has NACK(40)
outstanding, and the SDF of A's resend of 40 arrives erroneous. An erroneous
word outside a frame is ignored, the data words and the EDF that follow are
outside a frame and make no NACK while one is outstanding, and SDF 41 and
after are numbered otherwise. Frame 40 waits for A's retry timer, 32 us after
base last advanced. The message model shows the wait
(``msg_hit_on_sdf_no_timer``). The specification says that this needs a
lane loss and the hit, but any outstanding NACK gives the same wait, so a
bit error in frame 40 followed by a hit on the SDF of its resend is enough
(NE-8). The text should state the case in general.

An EDF_ABORT that ends the outstanding NACK would cover the hit whenever the
transmitter aborted a frame to resend, which it does under load. An early
EDF_ABORT from another request would cost at most an extra NACK and a
restart, as in the case of a resend for another reason. It would need its
own message-model run, because the planted end at SDF E + 1 failed on a
trace with no later SDF, and an end at EDF_ABORT meets the same kind of trace
when no frame was in progress at the transmitter. This review does not
propose adopting it.

Loss, duplication, order and livelock
-------------------------------------

The rule changes only which NACK words the receiver sends. What it commits
is unchanged: frame E alone, with good framing and CRC, so E advances by one
per commit and every VC keeps its order. A NACK that the rule adds is
unmarked and carries E, so the transmitter resends from E, and the frames in
front of E that it may send again are dropped as duplicates with ACK(E). No
frame can be lost, committed twice or reordered by it.

The rule cannot livelock. Each NACK that it adds needs a fault in a frame
whose SDF numbered E was received after the earlier NACK. The transmitter's
answer to a NACK (EDF_ABORT, SDF E and the frames after it) makes no NACK by
itself, as shown in the clean lane kill. Without new faults the number of
NACKs is therefore bounded and the link drains. Each added NACK costs at
most one restart of the frame that the transmitter is resending.

The retry timer is still waited for in three cases: a lost NACK, which is
the timer's purpose; a hit on the SDF of a resend while a NACK is
outstanding (NE-8); and an SDF numbered E without credit, which a correct
transmitter never sends.

The RTL and the partner model against the text
----------------------------------------------

================================ ========================= ========================= =========================
Point                            ``link_rx``               Partner model             Message model
================================ ========================= ========================= =========================
outstanding starts               at the request            at the request            when due
ends at a commit                 yes, first                yes                       yes
ends at SDF E                    if it starts a frame      at any SDF numbered E     at any SDF numbered E
                                 (credit)
SDF that makes its own NACK      keeps it                  keeps it                  ends it
switch and SDF E together        switch keeps it           switch first, then the    separate steps, the SDF
                                 (not reachable)           SDF ends it               ends it
report and SDF E together        SDF ends it               SDF ends it               not modelled
marked NACK alone                never outstanding         never outstanding         never outstanding
marked merged with another       unmarked, outstanding     unmarked, outstanding     unmarked, outstanding
                                 from the other request    from the other request    at the report
link reset                       clears                    clears                    not with rounds
================================ ========================= ========================= =========================

The specification's text agrees with ``link_rx`` except in three places: the
NACK is outstanding from its request, not from its sending, a report in the
cycle of SDF E does not keep the earlier NACK, and a merged NACK whose other
request was ended by an SDF E before the word left is not outstanding (NE-4).
The partner model departs in the credit condition, and the message model in
the SDF that makes its own NACK and in the merged NACK, which it makes
outstanding again at the report even when an SDF numbered E has ended the
other request (NE-6). The ``link_tx`` side of the case needs no change. An
unmarked NACK(E) is obeyed whether or not E is in the record, and
``nack_taken`` and ``resend_now`` behave as the earlier review found.

Runs
----

Every run below was made on e706041. The scratch copies were made outside
the tree and are not committed.

============================== ==========================================================
Run                            Result
============================== ==========================================================
link_rx smoke bench            pass: 35 steps, 20 bad inputs and 11 planted faults caught
link bench                     fail: ``corrupt``, ``storm`` and ``reported_timer`` fail and
                               the negative check ``nack`` is inconclusive; 27 cases and
                               39 negative checks pass (NE-1)
link bench, scratch copy with  ``corrupt``, ``storm`` and the ``nack`` check pass;
the monitor on the new rule    ``reported_timer`` fails only its timer checks, with the
(two lines)                    next commit 167 to 168 cycles after the strobe and no
                               retry timeout
link_rx smoke bench, scratch   SDF E ranked above the request: pass; the end blind to
copies of ``link_rx``          credit: pass (NE-5); the end at SDF E removed: 3 errors;
                               the marked NACK outstanding again: 1 error
``lanekill``                   pass, resume 2.24 to 4.36 us
``mirror_lanekill``            pass, resume 0.82 to 4.15 us
``bit_errors``                 pass, 3.37 us from the router and 3.72 us into it
``mirror_bit_errors``          pass, 3.69 and 4.08 us
``mirror_burst255``            pass, 16 frames resent on 15 NACKs and no retry timeout
                               (one timeout and 26 frames resent before)
``crc_errors``                 pass, on every port NACKS_SENT up by 12 for 12 corrupted
                               words and no retry timeout, so a single fault makes no
                               extra NACK
``change_aligns_lost``         pass, 3.49 to 4.03 us
``answer_round_lost``          pass, 2.96 us from the router and 3.31 us into it
                               (34.36 us before)
``resend_corrupted``           fail: 5.31 and 4.77 us into the router with no retry
                               timeout, and the checks that require the timer fail
                               (NE-2, NE-3)
``resend_corrupted_marked``    fail: no copy hit, so the case is not built (NE-2)
``neg_double_faults``          pass, exactly its eleven planted checks fail
============================== ==========================================================

The resume figures of ``lanekill``, ``mirror_lanekill``, ``bit_errors``,
``mirror_bit_errors`` and ``change_aligns_lost`` equal those recorded
before the change, so the rule costs nothing where no resend is hit.

The Murphi model, the link_tx smoke bench and every other top-level scenario
were not run for this review.

Findings
--------

Severity is serious where a requirement breaks, CI fails or a case that the
change aims at goes unchecked, and minor where margin or time is lost, two
faults are needed or only a document is wrong.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Case
     - Severity
     - Proposed fix
     - Test or run
   * - NE-1
     - The link bench, part of ``make unit``, fails on e706041. Its receiver
       monitor keeps the earlier rule, clearing ``nack_out`` only at a
       commit and setting it at every NACK, so each NACK(E) for a fault
       after SDF E is reported as ``dup_nack`` (``corrupt`` 1, ``storm``
       23, ``reported_timer`` 3), and the ``nack`` negative check is
       inconclusive. ``reported_timer`` still requires the retry timeout
       that the rule removes.
     - serious
     - Clear ``nack_out`` at an SDF numbered E and leave it clear at a
       marked NACK alone. Turn ``reported_timer`` into a check that the
       resend is asked for again without a timeout, with the earlier rule
       as its planted edit.
     - link bench; the scratch copy with the two monitor lines passes
       ``corrupt``, ``storm`` and ``nack``
   * - NE-2
     - The top-level scenarios of NR-6 and NR-8 still build and judge the
       earlier rule. ``rx_corrupt_resend`` hits an EDF only while the
       partner has a NACK outstanding inside a frame, which the new rule
       no longer allows at a resend of E, so ``resend_corrupted_marked``
       hits nothing. ``resend_corrupted`` requires no unmarked NACK after
       the error and a partner retry timeout. Its outstanding flag is
       sampled at ``ev_crc_error``, a cycle after the error, when the
       error's own request has set the bit, so that part passes under
       either rule. ``neg_double_faults`` still passes, but its marked
       checks now fail for the same reason as the positive ones.
     - serious
     - Aim ``rx_corrupt_resend`` at a copy whose SDF found a NACK
       outstanding, as the message model's checker flag does. Require a
       NACK(E) after the error and the commit without a retry timeout, and
       sample the flag at the frame stage.
     - ``resend_corrupted``, ``resend_corrupted_marked``,
       ``neg_double_faults``
   * - NE-3
     - With the rule, a resend of E hit once after a lane loss resumes in
       5.31 us into the router with the router declaring and 4.77 us with
       the partner declaring. Derived 7.23 us (8.71 us) for NR-6 and
       6.53 us (8.01 us) for NR-8.
     - minor (two faults)
     - None in the rule. The specification's resume section should give
       the derived figure and say whether the 5 us bound covers two faults,
       the decision that NR-5 also waits for.
     - ``resend_corrupted``
   * - NE-4
     - The text says that a NACK is outstanding from when it is sent and
       that an SDF numbered E in the cycle of a NACK does not end it.
       ``link_rx`` and the partner start it at the request, which
       ``link_tx`` can hold for a few cycles, and a report in the cycle of
       SDF E leaves the SDF to end the earlier NACK. The literal text would
       keep the switch NACK in that cycle and bring back the wait of NR-8.
       A merged NACK whose other request was ended by SDF E before the word
       left is not outstanding, against the text.
     - minor
     - Word the rule on requests. A NACK is outstanding from its request
       until an SDF numbered E starts a frame, unless the same cycle makes
       an unmarked request, or until frame E is committed. The marked NACK
       of a report alone never makes one outstanding or keeps one.
     - none (reasoning above)
   * - NE-5
     - The same-cycle priority and the credit condition are not checked.
       The link_rx smoke bench passes with SDF E ranked above the request
       and with the end blind to credit.
     - minor
     - Add smoke steps for an SDF numbered E inside a frame with nothing
       outstanding, followed by a bad frame E (no second NACK), and for an
       SDF numbered E without credit while a NACK is outstanding, followed
       by data outside a frame (no NACK). Plant the two edits as faults.
     - link_rx smoke, scratch copies
   * - NE-6
     - The partner model ends the NACK at any SDF numbered E, without the
       credit condition. The message model also ends it at an SDF inside a
       frame that made its own NACK, and makes a merged NACK outstanding at
       the report even where an SDF numbered E has ended the other request.
       The first is not reachable with a transmitter that keeps its
       credits, and the model's two choices are safe, but none is listed.
     - minor
     - List both among the departures of the partner and of the message
       model.
     - none (reasoning above)
   * - NE-7
     - A resend of E hit before the earlier NACK(E) is obeyed now gets a
       second NACK, which restarts the copy that the earlier NACK started,
       1.3 us into it in the lane kill worked (B commits at 4.94 against
       3.64 us, 5.68 against 4.38 us on two lanes).
     - minor (two faults)
     - None. The receiver cannot tell that its NACK is in flight, and a
       transmitter that ignores it fails (NR-2).
     - none (reasoning above)
   * - NE-8
     - A hit on the SDF of a resend while a NACK is outstanding waits for
       the retry timer after any first fault, not only after a lane loss
       as the text says.
     - minor (two faults)
     - State the case in general. An end at EDF_ABORT as well could be
       tried in the message model and is not proposed for adoption here.
     - message model ``msg_hit_on_sdf_no_timer``
   * - NE-9
     - Rows NR-6 and NR-8 say that neither rule is built. Known issue 4 of
       the README and the double-fault table of the testbench description
       give the 32 us waits as the current behaviour, and the description
       of the partner's receiver does not give the new end.
     - minor
     - Bring them up to date with the test fixes of NE-1 and NE-2, giving
       the figures of the rerun, and record that ``answer_round_lost``
       passes with its report still waiting 68.51 us.
     - none
