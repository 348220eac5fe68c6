Payload link router specification
==================================

The router joins three payload links on an LFE5U-85F-8BG554 (speed grade 8).
Each link has four LVDS lanes and a forwarded clock in each direction. A lane
runs at 600 Mb/s with 8b/10b coding. Words are striped across the active lanes
of a port, grouped into frames with a CRC, protected by go-back-N retry and
carried on eight virtual channels (VCs) under credit flow control. A 3 x 3
crossbar moves whole packets between the ports, and a host configures and
monitors the device over SPI. The protocol follows SpaceFibre where it can.
The pins, registers and host protocol are given in the interface reference
(``doc/interface.rst``), and the pin and bank plan in ``doc/pins.rst``.

.. contents::
   :local:
   :depth: 1


Clocks and data rates
---------------------

A PLL on the 25 MHz oscillator runs its VCO at 600 MHz and makes three clocks.
Each port's forwarded receive clock makes two more.

============ =============================== ========= ==============================================
Clock        Source                          Frequency Logic
============ =============================== ========= ==============================================
clk_osc      oscillator pin                  25 MHz    SPI slave, reset sequencing, PLL reference
eclk_tx      PLL CLKOP through ECLKSYNCB     300 MHz   ODDRX2F of every transmit lane and clock
clk_tx       PLL CLKOS                       150 MHz   transmit lane PHYs (12)
clk_core     PLL CLKOS2                      75 MHz    multi-lane and link layers, crossbar, self-test,
                                                       supervisor, register file, lane init
eclk_rx[p]   receive clock pin, ECLKSYNCB    300 MHz   IDDRX2F of port p
clk_rx[p]    CLKDIVF /2 of eclk_rx[p]        150 MHz   receive lane PHYs of port p
============ =============================== ========= ==============================================

A lane carries 600 Mb/s, which is 60 M symbols/s or 15 M words/s of four
symbols. The forwarded clock runs at 300 MHz and is edge aligned with the data.
Each clk_tx or clk_rx cycle moves four bits, so a symbol takes 2.5 cycles and a
word 10 cycles. clk_core moves one 32-bit word per port per cycle, which is
75 M words/s against at most 60 M words/s on four lanes.

The payload rate follows from the line words left after the overheads. An
ALIGN round costs one word in 1,024 per lane. One FCT refresh is sent every
4 us. A full frame carries 64 data words with one SDF and one EDF, and ACKs and
FCTs under load take at most one more word per frame.

========================================= ================= =================
Quantity                                  4 lanes           3 lanes
========================================= ================= =================
Line words                                60.0 M/s          45.0 M/s
After ALIGN rounds (1023/1024)            59.94 M/s         44.96 M/s
After FCT refresh (0.25 M/s)              59.69 M/s         44.71 M/s
Data words (64 of 67)                     57.02 M/s         42.70 M/s
Payload, 64-byte packets (17 words)       1.717 Gb/s        1.286 Gb/s
Payload, 65-byte packets (18 words)       1.647 Gb/s        1.234 Gb/s
Payload, 1,024-byte packets (257 words)   1.817 Gb/s        1.361 Gb/s
Target                                    1.6 Gb/s          1.2 Gb/s
========================================= ================= =================

A packet of n payload bytes takes ceil(n/4) + 1 words. The worst case over
64 to 2,044 bytes is 65 bytes, with a margin of 2.9% on four lanes and 2.8% on
three. Nothing else may take line words under load.

The crossbar moves one word per cycle per input and per output, 75 M words/s.
Under the uniform pattern each input sends half its load to each of the other
two outputs, so an input serves both outputs in turn. The crossbar needs
57.02 M words/s per input, which leaves 24% of the input's cycles for the
gaps between transfers. A transfer of n words holds its input for n cycles,
but at least three, so an input with a packet ready for a free output sends
it without a gap.

The standard load is random payload lengths from 64 to 2,044 bytes on all
eight VCs, with every port sending at full rate. It runs with two destination
patterns: the permutation (0 to 1, 1 to 2, 2 to 0) and the uniform pattern.

One VC
~~~~~~

When all of a port's traffic is on one VC, no other head covers the time
between two packets of that VC. A packet of n words streams from the cycle
after its grant. A next head that is not shown by the time the last word
leaves the RX VC buffer is shown four cycles later (EMPTY, FETCH, CHECK and
AHEAD), and the crossbar grants a head ten cycles after it is shown (the
port and middle registers, the lookup, the route cache with the select
register, scan, check, the ready flag, the pick, the resolve into the grant
register and the port's grant register). One VC then moves a packet every
n + 14 cycles. Even without logic between the crossbar's three register
stages it would take n + 7 cycles, below the line budget at 65 bytes. Full
rate needs the next head shown while the packet before it streams. The link
layer shows it two cycles after the grant, and the crossbar looks it up and
checks its room during the stream and grants it so that its first word
follows the last word of the packet before. A VC therefore turns in n
cycles from 12 words (41 bytes) and in 12 cycles for 3 to 11 words. A
2-word packet ends before its next head can be shown, so it turns in
16 cycles (n + 14).

============== ======= ============================= ============================= ============
Packet         n       n + 14 cycles (head shown     n + 7 cycles (no crossbar     n cycles
                       after the last word)          logic)
============== ======= ============================= ============================= ============
64 bytes       17      1.239 Gb/s                    1.600 Gb/s                    2.259 Gb/s
65 bytes       18      1.219 Gb/s                    1.560 Gb/s                    2.167 Gb/s
============== ======= ============================= ============================= ============

The figures are 75 M/turn packets per second times the payload. Against the
line budget of 1.717 and 1.647 Gb/s only the n turn leaves the line as the
limit. The link layer therefore shows the next head while the packet before
it streams (Crossbar, below), so that one VC turns in n cycles and the line
is the limit under the permutation on four and three lanes. Without
that, one VC would stay at the n + 14 figures, below the line budget on
three lanes too (1.286 and 1.234 Gb/s).

Under the uniform pattern each input has a single head, and a head for a
busy output blocks the packets behind it. Per packet slot the three heads
form a permutation with probability 1/4, whatever the previous slot left
(the loser of a collision keeps its output, and the two winners draw again),
so 2.25 of the three inputs move per slot and each input gets 3/4 of the
slots. At full offered load and with the n turn an input then carries
0.75 x 75/57.02 = 0.987 of the four-lane line, which is 1.694 Gb/s at 64
bytes and 1.625 Gb/s at 65 bytes. The TX VC buffers let an output keep
sending while its inputs wait, so the real figures can lie a little above
these. With an idle cycle after every transfer the same product is 1.600 and
1.539 Gb/s, below the target at 65 bytes. On three lanes the product is 1.32
times the line, so the line is the limit.

A TX VC buffer holds 512 words, exactly one packet of the largest size, so
on one VC such a packet is granted only when its buffer is empty. The output
line then waits for the room to come back (up to 8 cycles in the link layer's
rotation over the VCs and 4 registers), the grant (8 cycles), the transfer
into the buffer (5 cycles) and the framer's first 64 words, about 90 cycles
against 673 cycles for the packet on four lanes. 2,044-byte packets on one
VC then reach 1.821 x 673/763 = 1.606 Gb/s on four lanes and 1.364 x 899/989
= 1.240 Gb/s on three, which is 0.4% and 3.3% above the targets. A shorter
packet of n words loses line time only when the 512 - n words left in the
buffer drain in less than those 90 cycles, which is above about 443 words
(1,768 bytes). These figures are derived and were not measured.

Under the uniform standard load the waits for room add to the blocking. A
head of up to 512 words waits for room in a TX VC buffer that the other
input keeps filling, and the packets behind it wait too, even while their own
output has nothing to send.

The one-VC rate model (``models/rate_one_vc.py``, ``make rate-model``) plays
these rules cycle by cycle at full offered load under the uniform pattern:
RX VC buffers of 1,024 words filled at the line rate, a packet grantable 16
cycles after its last word is written, one word per cycle per transfer,
round-robin grants only with room for the whole packet, and room back at the
crossbar 12 cycles after the framer reads the word. The 16 cycles are those
of a packet that ends its frame on an idle input: 1 to the boundary, 5 until
the head is shown and 10 in the crossbar (``tests/unit/head_latency``). The
model has no frames, so a packet never waits for the end of its frame, and
it has no late head. The link layer reads the header after the offered one
only at AHEAD and at the end of each stream, so a packet that completes
after that read is shown only once its predecessor has streamed, and is
granted n + 14 cycles after the predecessor's grant. Each figure below is
the lowest in or out rate of the three ports over seeds 1 to 4, each
2,000 us long, as in the testbench. Each variant changes one rule or one size.

=========================== ======== ======== ======== ======== ======== ========
Gb/s                        4 lanes                    3 lanes
--------------------------- -------------------------- --------------------------
Variant                     65 B     1,024 B  standard 65 B     1,024 B  standard
=========================== ======== ======== ======== ======== ======== ========
Testbench, this design      1.617    1.548    1.346    1.211    1.056    1.057
Model, this design          1.602    1.502    1.439    1.197    1.151    1.035
Testbench, idle cycle       1.566    1.545    1.405    1.215    1.083    1.040
Model, idle cycle           1.516    1.484    1.395    1.196    1.151    1.015
Crossbar twice as fast      1.606    1.516    1.396    1.200    1.120    1.042
Two heads per input         1.613    1.584    1.449    1.205    1.161    1.070
TX VC buffer 1,024 words    1.604    1.602    1.539    1.214    1.183    1.159
TX VC buffer 4,096 words    1.603    1.629    1.614    1.217    1.224    1.205
TX VC buffer 8,192 words    1.603    1.547    1.598    1.217    1.261    1.232
4,096 words, two heads, x2  1.622    1.725    1.651    1.217    1.252    1.183
Target                      1.6      1.6      1.6      1.2      1.2      1.2
=========================== ======== ======== ======== ======== ======== ========

"Idle cycle" is the crossbar with one idle cycle at an input after every
transfer, as it was built before the n turn. The model reads between 3.9%
below and 9.0% above the testbench, and the lowest rate of a window moves
by a few percent with the seed, because the uniform pattern draws each
destination at random. "Two heads per input" lets an input send the first
packet for its other output past a blocked head, which keeps the order of
each flow but not of the VC.

The 65-byte case on four lanes was limited by the slots of the crossbar, and
the n turn meets it. The 1,024-byte and standard cases are limited by room.
They need more transmit buffer for the one VC than the 4,096 words that a
port has for all eight (Buffers, below). With 4,096 words for the one VC the
model meets all six cases, the standard load by 0.9% on four lanes and 0.4%
on three. That is within the spread between seeds, so neither that row nor
the rows with a crossbar change added settle those two cases. With the
buffers of this specification one VC under the uniform pattern therefore
misses the rate target at 1,024 bytes and under the standard load, whatever
the crossbar does. Eight VCs meet it, because every VC has its own head at
each input and its own TX VC buffer at each output.


Words and codes
---------------

Every lane and the multi-lane layer carry 32-bit words with one K flag per
byte. Byte n is bits 8n+7 to 8n, and byte 0 is sent first. Each byte is coded
as one 8b/10b symbol (the IBM code), with the bits sent in the order abcdeifghj.
The running disparity of a lane starts negative when its transmitter leaves
reset. The coder units hold bit a of a symbol in bit 0 and j in bit 9, and
their running disparity is 1 for positive.

A control word has a K character in byte 0, data characters in bytes 1 and 2,
and in byte 3 a CRC-8 of bytes 0, 1 and 2. A data word has no K character.
The receiver replaces every symbol with a code or disparity error by the ERR
character with its K flag set, so that the word keeps its slot. A control word
whose CRC-8 fails is treated as an erroneous word.

=========== ======== =============================== ============================= ===========
Word        Byte 0   Byte 1                          Byte 2                        Layer
=========== ======== =============================== ============================= ===========
INIT1..3    K28.5    lane[1:0] in bits 7:6, n in 1:0 0xB5 (D21.5)                  lane
ALIGN       K28.1    epoch[3:0] in 7:4, map[3:0]     lane[1:0] in 5:4,             multi-lane
                                                     ack epoch[3:0] in 3:0
IDLE        K28.3    0                               0                             multi-lane
SDF         K28.0    VC in 2:0                       sequence number               link
EDF         K28.2    CRC-16 bits 15:8                CRC-16 bits 7:0               link
EDF_ABORT   K28.6    0                               0                             link
ACK         K28.4    sequence number                 0                             link
NACK        K28.4    sequence number                 repeat in 1, 1 in 0           link
FCT         K23.7    VC in 2:0, BC in 3              credit count                  link
LINK_RESET  K27.7    session in 3:2, answer in 1,    0                             link
                     step in 0
BC          K29.7    channel                         sequence number               link
ERR         K30.7    any byte position               set by the receiver only
=========== ======== =============================== ============================= ===========

K28.7 is never sent. K28.5 and K28.1 contain the comma and appear only in
byte 0, so a comma marks a word boundary. Unused bits are sent as zero and
ignored on receipt. A received control word with an unknown K code in byte 0
is treated as an erroneous word.

The CRC-8 uses the polynomial x^8 + x^2 + x + 1, starts at 0xFF, takes each
byte most significant bit first, and has no reflection and no final XOR.
The CRC-16 of a frame uses x^16 + x^12 + x^5 + 1, starts at 0xFFFF, runs over
the frame's SDF word and then its data words (bytes 0 to 3 of each word, most
significant bit first), and has no reflection and no final XOR. The SDF is
covered so that data cannot be committed under the SDF of another frame that
was withdrawn with the same number. ACK, NACK and FCT words inside
a frame are not covered.

A packet is one header word followed by its payload, padded with zero bytes to
whole words. Payload byte k is byte (k mod 4) of payload word k div 4.

======= ============ ===================================================
Bits    Field        Meaning
======= ============ ===================================================
7:0     destination  routing table index
23:8    length       payload length in bytes, 1 to 2,044
31:24   tag          carried unchanged, not interpreted
======= ============ ===================================================

The largest packet is 512 words, which fits an empty TX VC buffer. A header
whose length is 0 or above 2,044 is malformed. The receiving link layer counts
it, drops that header word alone and takes the next word as a header.


Lane PHY
--------

Transmit
~~~~~~~~

Each transmit lane takes words from the multi-lane layer through an
asynchronous FIFO of 16 words in LUT RAM (clk_core to clk_tx, Gray pointers).
The multi-lane layer keeps at most 4 words in it, so that a lane change is
not delayed behind a long queue. The lane encodes each byte, gears the
10-bit symbols into 4-bit groups, and drives an ODDRX2F on eclk_tx. The
forwarded clock is an ODDRX2F sending 1010 on every cycle.

The lane init state machine overrides the FIFO: outside ACTIVE the lane sends
the INIT word of its state, and on leaving ACTIVE the FIFO is flushed. An
ACTIVE lane whose FIFO is empty, as while its port's multi-lane layer is held
in a port reset, sends INIT3, which the partner's PHY consumes. While rst_tx
is asserted, and while the lane is disabled, the output holds a constant low
level, so that the partner sees a loss of signal.

Receive
~~~~~~~

Each receive lane passes its pad through a DELAYF into an IDDRX2F clocked by
eclk_rx and clk_rx. A gearbox turns 4-bit groups into 10-bit symbols. A bit
slip moves the symbol boundary by one bit until a comma (K28.5 or K28.1) is
found. The lane is in sync after four commas at the same boundary with no
code error between them, and falls out of sync after 16 code errors within 64
symbols while not yet in ACTIVE. An inverted K28.5 is still a K28.5, so
polarity is found from byte 2 of the INIT words: D21.5 (0xB5) reads as D10.2
when the lane is inverted, and its CRC-8 then fails. Training sets the lane's
polarity bit from it. Decoded symbols are
assembled into words with the comma in byte 0.

Every decoded word except INIT words is written into the lane's deskew FIFO
in the multi-lane layer, erroneous words included, once the lane is in sync.
INIT words are consumed by the PHY, which reports to lane init the last INIT
type seen (held for 64 symbols) and whether a valid non-INIT word has been
received since the last INIT word. Words still in flight from the partner's
last ACTIVE period are followed by INIT words and so do not count.

Loss of signal is declared when a lane sees no transition for 64 bit times
(16 clk_rx cycles). The error counter counts symbols with a code or disparity
error. It clears after 1,024 consecutive good symbols, and at a count of 256 an
error burst is declared. So 255 errors without a run of 1,024 good symbols
between them leave the lane alone, and the 256th takes it down (Mitigation and
Recovery of Single Event Effects in RTG4 Transceiver Links Using SpaceFibre,
section IV.B). Loss of signal and error bursts are counted per lane.

Capture training
~~~~~~~~~~~~~~~~

The capture settings of a lane are its DELAYF tap (0 to 127) and its receive
polarity. Training runs only when a lane starts with no valid settings (after
rst_core, or when the host requests it). Any INIT words from the partner serve
as the training pattern. For each tap the PHY counts code errors over 256 symbols after
alignment. Training takes the centre of the longest run of error-free taps
that is bounded by a failing tap on both sides, the lower one of equal runs.
A run that reaches tap 0 or tap 127 has no edge there and is taken only when
no bounded run of at least 10 taps exists. Training fails if the run taken is
shorter than 10 taps, the shortest run that leaves a positive capture margin
(Interface timing budgets, Lane capture window). A word is an INIT word only
with K28.5 in byte 0, D21.5 in byte 2 and a good CRC-8, and a lane is taken as
inverted when, at a tap without symbol errors, 16 K28.5 words read D10.2 in
byte 2 and fail their CRC. The tap step is taken as 25 ps, so the 128 taps
span 3.2 ns, about two unit intervals of 1.667 ns. That step is an assumed
figure (see the budgets in ``doc/budgets.rst``).

Trained settings are written to the live registers of the lane and, unless the
host has locked it, to the supervisor's protected copy.

Lane init
~~~~~~~~~

Lane init runs in clk_core for each lane. A lane is active once lane init has
completed in both directions.

=========== ============ ================================================================
State       Sends        Next state
=========== ============ ================================================================
DISABLED    low level    WAIT when the lane is enabled
WAIT        INIT1        after 2 us: TRAINING without valid settings, STARTED otherwise
TRAINING    INIT1        STARTED when training succeeds; WAIT (failed attempt) otherwise
STARTED     INIT1        CONNECTING when the receiver is in sync and sees INIT words
CONNECTING  INIT2        CONNECTED when INIT2 or INIT3 is received
CONNECTED   INIT3        ACTIVE after at least 8 INIT3 sent and INIT3 or a valid
                         non-INIT word received
ACTIVE      lane FIFO    WAIT on loss of signal, an error burst, INIT1 or INIT2
                         received, loss of sync, a lane reset, or the lane disabled
=========== ============ ================================================================

A lane that stays in STARTED, CONNECTING or CONNECTED longer than the init
timeout (register, default 100 us) has failed one attempt and goes to WAIT.
The timeout does not run while the lane receives INIT1, because the partner
may still be training, which takes up to 0.55 ms.
Leaving ACTIVE for any reason other than the lane being disabled starts a
reinit, which keeps the capture settings. After three failed attempts in a
row the supervisor reloads the lane's capture settings from its protected copy
and clears the attempt count. An attempt that reaches ACTIVE clears it too.
When three more attempts fail after a reload without the lane reaching ACTIVE,
the protected copy is taken as bad as well and the lane is left failed. Lane
init keeps retrying with the same settings, but the supervisor does not reload
again until the lane reaches ACTIVE, a training succeeds, or the host writes
the lane's settings, its protected copy or its lane reset. The register
reference gives what the host reads in this state.


Multi-lane layer
----------------

Transmit
~~~~~~~~

The transmitter keeps a lane map (the lanes in use, in ascending order) and a
transmit epoch of four bits. Word k after an ALIGN round goes to lane k mod m
of the map, where m is the number of lanes in it, so a row is m words and
every lane of the map gets one word per row. The transmitter never skips a
lane and fills every slot: a slot that the link layer leaves empty gets an
IDLE word. An active lane outside the map gets IDLE words.

An ALIGN round is one ALIGN word on every lane of the map, starting at a row
boundary. It carries the map, the transmit epoch, the lane number and the last
epoch received from the partner. A round takes one row of every 1,024, the
round row included. The map changes when the set of active lanes changes: the
transmitter finishes its row, increments its epoch, takes the new map and sends
the round, all in one cycle. It then repeats the round once in every 16 rows
until the partner's ALIGN words report the new epoch as received. The map is
never changed at any other time.

When its own receiver switches to a new map, the transmitter sends one round
at its next row boundary, without changing its map or epoch, so that the
partner learns at once that its epoch was received. Otherwise, when both ends
change their maps together, one end could go on repeating its round until the
next periodic round.

Two rounds are never less than 12 rows apart, and a round that falls due
sooner waits. A receiver drops a held ALIGN once 8 words have queued behind
it, so with this spacing the ALIGN words of two rounds of one epoch cannot be
paired into one misaligned round.

When every lane goes down the map becomes empty. The lanes that return first
then form a new map, with a new epoch and a change round, as for any other
change. Before a lane joins the map it is filled with IDLE words up to the
level of the other lanes' FIFOs, so that it starts without extra skew.

Receive
~~~~~~~

Each lane writes its words into its deskew FIFO in clk_rx. A FIFO row is four
bytes with their four K flags (36 bits) and has no parity, because the 8b/10b
code and the frame CRC cover this path. The reader in clk_core takes one word
per cycle from the lanes of its map in rotation and stops while the next lane
is empty. Words from active lanes outside the map are read and dropped, except
that an ALIGN with a new epoch is held at the head.

A row in which every lane of the map holds an ALIGN of the current epoch or
an erroneous word is a periodic round: it is consumed and the rotation
restarts at the first lane. A row that mixes ALIGN words with other valid words
shows misaligned lanes, and the receiver then resynchronises.

The receiver switches to a new map when an ALIGN word with a new epoch and the
same map stands at the head of every lane of that map. It then pops that row,
takes the map and epoch, reports the epoch to its transmitter as received, and
signals the switch to the link layer, which discards the frame in progress and
sends a NACK at once. While resynchronising, after a lane of its map stops
being active, or after a misaligned row, the receiver discards words on every
lane until a complete round, whatever its epoch. It holds a lane whose head is
an ALIGN and discards from the others. A held ALIGN is dropped once 8 more
words have queued behind it, twice the largest skew, because its round has then
been broken on another lane. Without that rule the held lanes would switch
together with the next round of the broken lane, 16 rows apart.

Because erroneous words keep their slots, a bit error costs one word and never
shifts a lane. IDLE words are dropped after deskew.

Deskew depth
~~~~~~~~~~~~

The lanes of a port may arrive up to 16 symbol times apart, which is 4 words
or 267 ns. The write side adds up to one word of assembly and the Gray-pointer
crossing adds three clk_core cycles. A FIFO therefore needs room for 4 words of
skew, 1 word of assembly, 2 words of crossing (40 ns against 67 ns per word)
and the 16-row repeat of a change round while a lane waits at an ALIGN head,
which is 16 words. That is 23 words. Each deskew FIFO is a PDPW16KD of 512 rows,
and a lane whose FIFO fills is taken down with an error burst.


Link layer
----------

Frames and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A data frame is an SDF, 1 to 64 data words of one VC and an EDF or
EDF_ABORT. A BC frame carries one broadcast message (Broadcast, below).
Sequence numbers count frames on the link in 8 bits, and at most 24 frames are
unacknowledged (the window). A VC's word stream is cut into frames without
regard to packet boundaries. The framer starts a frame on a VC when its TX VC
buffer holds at least 64 words or holds the end of a packet, and takes
min(64, words available) as the frame length.

The transmit order is control words, then BC frames, then data frames. ACK,
NACK and FCT may be inserted between any two words of a frame. Under load the
framer sends at most one ACK or FCT word per frame, coalescing ACKs into the
latest number and FCTs into the latest counts. NACK and LINK_RESET go out at
once. When the link layer has nothing to send, the multi-lane layer fills in
IDLE words.

Receiver
~~~~~~~~

The receiver keeps E, the next expected sequence number. A frame is
committed when its number is E, it has no erroneous word, its framing is good
and its EDF carries the CRC-16 of its data words. It then becomes part of its
RX VC buffer, E advances and an ACK of E becomes due.

The receiver writes a frame into its RX VC buffer as it arrives and commits it
at the EDF, so that a discarded frame takes back its space at once.

================================================ ===========================================
Event                                            Action
================================================ ===========================================
Good frame numbered E                            commit, E := E + 1, ACK(E) due
Frame numbered E - 24 to E - 1 (a duplicate)     drop, ACK(E) due, every time
Frame with an erroneous word or a bad CRC-16     discard, NACK(E) unless one is outstanding
Frame numbered otherwise                         discard, NACK(E) unless one is outstanding
Data word outside a frame, SDF inside a frame    discard, NACK(E) unless one is outstanding
Erroneous word while a NACK is outstanding       NACK(E) again, unmarked, unless held off
                                                 (NACK hold-off, below)
EDF_ABORT                                        discard, no NACK
Lane map switch                                  discard frame in progress, NACK(E) at once,
                                                 and resend from base as on a NACK(base)
Partner first reports the new transmit epoch     NACK(E) marked as a repeat, at once, even if
                                                 one is outstanding
================================================ ===========================================

A frame is discarded at its first erroneous word, and the rest of it is
ignored up to its EDF. If its SDF numbered it a duplicate, it is answered with
ACK(E) as a duplicate. Erroneous words outside a frame are ignored, except
while a NACK is outstanding (below).

A switch of the receive map also makes the transmitter resend from base. The
receiver discarded every word while it resynchronised, the partner's NACK
included, so without this the resend would wait for the retry timer.

The NACK sent at a switch can still be lost. When the partner's receiver
lost the first ALIGN of this end's change round, it resynchronises until the
repeat 16 rows later and discards everything in between, this NACK included.
Its transmitter then resends from its own base, which can lie behind E, and
the frames between base and E go out again before the lost ones. The
multi-lane transmitter therefore signals the link layer when the partner's
ALIGN words first report the current transmit epoch as received after a
change. At that point the partner's receiver has switched, and the link layer
sends NACK(E) again so that the partner resends from E at once.

This NACK has the repeat bit set (bit 1 of byte 2). Where a NACK for another
reason is still waiting to be sent when the report comes, or comes while the
repeat waits, the two leave as one NACK without the repeat bit, because the
partner must then obey it. The transmitter rule for a repeat is given under
Transmitter and retry.

A NACK is outstanding from the cycle in which the receiver requests it
until a later SDF numbered E starts a frame or a frame numbered E is
committed. An SDF numbered E ends a NACK that was outstanding before it,
even when it arrives inside a frame, but not an unmarked NACK requested in
its own cycle, whether for its own framing error (an SDF inside a frame) or
for another reason such as a map switch. A discarded frame is skipped up to
its EDF, so an SDF after one is no framing error, whereas an SDF inside a
duplicate is. A NACK marked as a repeat is never outstanding, because the
partner may take it as an ACK. Outstanding belongs to the receiver's
requests, not to the words that leave: a report that comes while an
unmarked NACK still waits to be sent only clears that NACK's repeat bit,
and makes nothing outstanding that an SDF E has already ended. Frames are dropped
without a further NACK while one is outstanding, except that duplicates still
get ACK(E). Once the SDF numbered E has started a frame, a fault in that
frame is answered with NACK(E) at once, so a resend of frame E that goes
wrong is asked for again without the retry timer. The retry timer of the
partner covers a lost NACK. A duplicate is never answered with a NACK,
because a lost NACK with a full window would otherwise leave both ends
waiting on each other.

An erroneous word received while a NACK is outstanding makes NACK(E) due
again, unmarked, unless the NACK hold-off runs. The word may have been the
SDF of the resend that the outstanding NACK asked for. Without the repeat
the receiver would never see that SDF, would drop the rest of frame E while
the NACK stays outstanding, and frame E would wait for the partner's retry
timer. The repeat is unmarked because the transmitter is usually resending
E and has then selected SDF E since its last resend request, so it would
take a marked NACK(E) as an ACK. A repeat that meets a NACK still waiting
to be sent leaves with it as one NACK without the repeat bit, as any
unmarked request does. The rule applies to BC frames as to data frames,
because they share the sequence numbers.

Only an erroneous word makes a repeat. A framing error while a NACK is
outstanding can be the normal tail of a frame cut by a map switch, and the
transmitter's answer to a NACK (EDF_ABORT, SDF E and the frames after it)
holds no erroneous word. Without a new fault no repeat is sent, so the rule
cannot livelock, and a stream of erroneous words gets at most one NACK per
hold-off. A hit that the decoder passes as a valid word of another kind or
number makes no repeat and still waits for the retry timer. An erroneous
word in a duplicate while a NACK is outstanding makes a repeat, which
acknowledges the same frames as ACK(E).

NACK hold-off
~~~~~~~~~~~~~

Words that arrive within one round trip of an unmarked NACK leaving were
sent before the partner took that NACK. The resend it asks for is still to
come, so an erroneous word among them needs no answer. The receiver
therefore makes no repeat while an unmarked NACK request waits to be
selected by the transmitter, in the cycle after an unmarked NACK is
selected, and for the 48 clk_core cycles (640 ns) after that cycle. Every
unmarked NACK selected restarts the hold-off, a repeat included. A NACK
marked as a repeat starts none, and a session clear ends it.

The hold-off must not be longer than the shortest round trip, the shortest
time from a NACK leaving to the arrival of the first word that the partner
sent after taking it. A longer hold-off could suppress the hit on the SDF
of the resend, which is the case the rule is for. A shorter one only adds
NACKs for words that were already on their way, each costing at most one
restart of the copy in flight. The shortest round trip is taken on four
lanes with no skew, empty lane FIFOs and no harness delay, with every clock
crossing at its fastest, from the clock edge that loads the hold-off:

==== ====================================================================== ========
Step Event                                                                  Time
==== ====================================================================== ========
1    the NACK word leaves the link layer one cycle after the load, is       40.0 ns
     queued in the multi-lane transmitter and written into its lane FIFO
     (3 clk_core cycles)
2    lane FIFO crossing: two synchronizer stages, the empty flag and the    26.7 ns
     head register, then the word is loaded (4 clk_tx cycles)
3    8b/10b coding and 10 to 4 gearing; the last of the 40 bits starts      131.7 ns
     leaving the ODDRX2F 19.75 clk_tx cycles after the load
4    harness                                                                0
5    IDDRX2F, gearbox, symbol register, three decode stages, symbol and     80.0 ns
     word registers and the PHY output, then the deskew FIFO's input,
     check and row registers and the write (12 clk_rx cycles)
6    deskew crossing (two synchronizer stages and the write pointer         93.3 ns
     register), RAM and head registers, multi-lane output register, link
     layer input and decode registers (7 clk_core cycles after the first
     clk_core edge)
7    the partner decodes the NACK and takes it in the next cycle, and its   40.0 ns
     multi-lane transmitter may fill the slot of that cycle with an IDLE
     word, which is written into a lane FIFO at the end of the cycle after
     (3 clk_core cycles)
8    steps 2 to 6 back to this end                                          331.7 ns
==== ====================================================================== ========

That is 743.3 ns, or 55.75 clk_core cycles, so the first word that the
partner sent after taking the NACK reaches the decode stage at least 56
cycles after the load. The hold-off of 48 cycles ends 8 cycles (107 ns)
before that, a margin for a stage miscounted in the table. A word that the
partner's link layer selects in the cycle of the take reaches the lane FIFO
3 cycles later than the IDLE word of step 7, and under load every word
also waits behind the words queued in its lane FIFO.

Transmitter and retry
~~~~~~~~~~~~~~~~~~~~~

The transmitter keeps base (the oldest unacknowledged number) and next (the
next new number). An ACK(n) or NACK(n) with n between base and next
acknowledges every frame before n. One with n outside that range is stale and
ignored. On a NACK the transmitter ends the frame in progress with an
EDF_ABORT and resends every frame from n to next - 1, in order, before any new
frame.

A NACK(n) with the repeat bit set is taken as an ACK(n) if the transmitter
has selected SDF n since its last resend request (NACK, map switch or retry
timer). Every other NACK is obeyed. That last request came after the
partner's receiver switched. Either the partner's switch NACK reached this
end and was the request, or this end was resynchronising when it arrived and
its own switch came later. An SDF n selected since then therefore reaches the
partner after its switch and in order, and obeying the repeat would only
restart frame n. Ignoring a NACK cannot lose, duplicate or reorder a frame,
because the receiver commits only frame E. A partner that does not set the
bit sends plain NACKs, which are always obeyed. An SDF selected in the cycle
of a resend request does not count, because the request aborts its frame.
Only a NACK that is obeyed is a resend request. A stale NACK, or a repeat
taken as an ACK, is none. Every later switch of the partner sends its own
unmarked NACK, and a link reset clears the record of selected SDFs.

A resend of frame E that is corrupted after it was selected, while the
partner's switch NACK was outstanding, is not rescued by the repeat, which is
taken as an ACK. It is rescued by the receiver: the SDF numbered E of that
resend ended the outstanding NACK (Receiver), so the corrupted frame gets
NACK(E) at once and the transmitter resends from E. Both rules of the
receiver are needed. With only the first, the wait for the retry timer
returns when the first ALIGN of the answer round is also lost, because the
late report would make the marked NACK outstanding again after SDF E had
ended the switch NACK. The message model (``msg_hit*`` runs) shows the wait
under the earlier rule (a NACK outstanding until a commit, the marked one
included) and its absence under these rules on one and two VCs. A hit on the
SDF of the next frame numbered E hides SDF E from the receiver, which then
drops the rest of the frame while the NACK is outstanding. That needs two
faults, any fault that made a NACK outstanding (a lane loss, a bad frame or
a framing error) and then a hit on that SDF. It is usually the SDF of the
resend the NACK asked for, but after a lane change with nothing
unacknowledged it is the SDF of a first-time frame. The hit is an erroneous
word, so the receiver sends NACK(E) again (Receiver), and the transmitter
resends from E without waiting for the retry timer (32 us). The message model checked this rule (``*_nack_again``
runs) before it was built, and showed the wait for the timer without it
(``msg_hit_on_sdf_no_timer``).

The retry timer runs while base differs from next, restarts whenever
base advances, and on expiry resends from base. Its period is a register
(default 2,400 clk_core cycles, 32 us).

The retry buffer holds 2,048 data words. A frame table of 32 entries in LUT
RAM holds each frame's VC, sequence number, start and length. On a resend, SDF
and EDF are rebuilt, and the CRC-16 is computed from the words read out of the
retry buffer, as it is from the TX VC buffer on the first sending. A stored
word that was upset is therefore delivered as read, with its parity error
counted and traced, and the link keeps advancing. A CRC kept from the first
sending would fail on every resend and stop every VC of the port.

When a NACK aborts a first-time frame, the frame's length is cut to the data
words already issued by the framer, and words not yet read stay in the TX VC
buffer for a later frame. A word issued in the cycle of the abort still goes
out and still counts. A frame aborted before its first data word is issued is
withdrawn: next, the VC's consumed credit count and the frame table entry are
restored.

The transmit pipeline has three stages (select, RAM read, output) that advance
together and stall together when the multi-lane layer is not ready. The
following rules were fixed by the cycle-level model of that pipeline, each
after a counterexample.

* The resend pointer advances when a resend's SDF is selected, and the frame's
  VC, start and length are taken from the frame table at that SDF. It also
  advances with next at the EDF of a first-time frame.
* A resend request (NACK, map switch or retry timer) aborts the frame in
  progress at the end of its cycle. That includes a frame whose SDF is
  selected in the same cycle, and excludes one whose EDF or EDF_ABORT is.
* The retry timer and a map switch resend from the base left by the same
  cycle's ACK or NACK, and a NACK takes precedence over both.
* An ACK or NACK(m) that passes the resend pointer sets it to m, judged on the
  value that the select stage writes in the same cycle.
* The retry buffer must hold a full window, 24 frames of 64 words (1,536 of its
  2,048 words).
* Only the select stage writes next, and it writes the cut length of an
  aborted frame in the cycle in which it selects the EDF_ABORT. Written one
  stage later, a new SDF selected in the next cycle reused the number, and a
  resend starting in the next cycle read a retry word that was never written.

A word upset in the retry buffer is delivered as read (see above). Turning a
parity error on a resend into an EDF_ABORT and restarting the link after
repeated failures would trade the corruption for lost packets, and is not
done.

Credits
~~~~~~~

One credit is room for one frame of up to 64 words in an RX VC buffer of
1,024 words. The receiver keeps, per VC, a cumulative count of credits granted
(8 bits, modulo 256) and grants another whenever the words held plus 64 per
outstanding credit stay within the buffer. Outstanding credits are those
granted and not yet used by a committed frame. An FCT carries a VC and its
cumulative count. It is sent when the count changes, coalesced as above, and
one FCT refresh is sent every 4 us with the VCs taken in turn, so that a lost
FCT cannot stall a VC.

The transmitter may start a first-time frame on a VC only while its granted
count exceeds its consumed count. Starting the frame's SDF consumes one credit.
A resend uses no credit. An FCT whose count is behind the one already held is
ignored.

Link reset
~~~~~~~~~~

A link starts, and restarts after any reset that clears either end's link
layer, with a LINK_RESET handshake in two steps. Each end keeps its own step
(S0, S1 or DONE) and the partner's (UNKNOWN, P0 or P1).

======================================== =====================================================
Event                                    Action
======================================== =====================================================
Link layer reset or port disconnected    clear link state, own step S0, partner UNKNOWN,
                                         session number + 1
Own step S0 or S1                        send LINK_RESET(step, answer 0, own session) at once
                                         and every 4 us
Answer with step 0 and own session in S0 own step S1
Answer with step 1 and own session in S1 own step DONE
Request with step 0                      answer it with its session, clear link state,
                                         partner P0
Request with step 1                      answer it with its session, partner P1
Any other answer                         ignored
======================================== =====================================================

Each end keeps a session number of two bits. It is not cleared by any reset
of the device: it starts from its configured value at power-up, which counts
as a reset, and it advances once at every reset and once at the start of every
disconnection of the link layer. A step-0 request from the partner clears the
link state but leaves the end's own number alone. Without it, answers from an earlier
handshake still in flight when an end resets are taken as answers to its new
requests: the end goes up while its partner, cleared by the new step-0
request, waits for a step 1 that never comes. Two bits hold as long as one
link layer is not reset four times within one round trip of the link.

Answers are never answered. An end is up, and sends and accepts frames, ACK,
NACK and FCT, only when its own step is DONE and the partner is not at P0.
Until then it ignores them. A single step is not enough: an end that resets
loses whatever session bit it held, and could reuse the one its partner last
saw, so that the partner would clear nothing.

Clearing the link state resets the sequence numbers, the retry buffer, the
frame table and the credits. It also discards the incomplete packet at the
tail of each RX VC buffer and the rest of every packet that was partly sent
from a TX VC buffer, so every VC restarts on a packet boundary. Complete
packets stay in both buffers. Credits are then granted from the real free
space.

A port is disconnected at once when its receive clock is lost, and when it has
had no active lane for the port-down timeout (register, default 5 us, below the
9 us in which one TX VC buffer fills from one VC). A disconnected port clears
its link state and discards every packet routed to it, whole, and counts them.
It rejoins through LINK_RESET.

Buffers
~~~~~~~

================ ===================== ======== ==================================
Buffer           Size                  RAMs     Contents
================ ===================== ======== ==================================
RX VC buffers    8 x 1,024 x 36        16       data words with byte parity
TX VC buffers    8 x 512 x 36          8        data words with byte parity
Retry buffer     2,048 x 36            4        data words with byte parity
================ ===================== ======== ==================================

Every block RAM is used with one write port and one read port. A 512 x 36
memory is one block in its 36-bit pseudo-dual-port mode (PDPW16KD), which
Yosys emits as a DP16KD cell in 36/36 mode. A 1,024 x 36 memory is two blocks
of 1,024 x 18 and a 2,048 x 36 memory four blocks of 2,048 x 9, so no port is
wider than the block allows. Each byte carries even parity. A parity error is
counted and traced, and the data goes on unchanged.

QoS
~~~

The scheduler picks among VCs that have data, credit and window space. It
takes the highest priority first (register, 0 to 3 per VC), then a VC that is
below its reserved bandwidth (register, in data words per 1,024-cycle period),
then round-robin. Each pair of priority and reservation state keeps a
round-robin pointer of its own, moved only by the picks made at that pair, so
picks for a higher priority or a reservation leave the turn of the other VCs
alone.


Crossbar
--------

Each input presents the head packet of each of its eight RX VC buffers. A
packet is eligible only when it is complete in its RX VC buffer, so an input
that stops cannot hold an output. The routing table (256 entries) maps the
header's destination to an output port and output VC, or marks it invalid.
Packets with an invalid route are discarded and counted. The crossbar
discards a packet, for this reason or those below, by granting it and reading
it out of its RX VC buffer as a transfer without an output, which holds its
input as a delivery would.

A granted VC's head_valid is low in the cycle after the grant. From the
cycle after that the VC may show its next head, also while the granted
packet still streams. The crossbar ignores the VC from the grant until it
sees head_valid low, and then looks up and checks any head it shows, so that
the next packet of the same VC can be granted so that its first word
follows the last word of the packet before. A grant reaches the link layer
while no packet streams or in the cycle of the last word (xin_last).

Each output grants one packet at a time, round-robin over the inputs and VCs,
and only when the target TX VC buffer has room for the whole packet. A transfer
then moves one word per cycle and never stops. An input serves one output at
a time, and the outputs are matched to the inputs again each time a transfer
ends, with the output served first rotating. The crossbar tracks room in each
TX VC buffer with credits: a grant takes the packet's words, and the output
link layer returns one word of room for each word it reads or discards.

While an output port has no active lane, a packet routed to it that finds no
room is discarded whole and counted. Room is judged in the cycle in which the
packet would be granted, with its input free, not while it waits behind
another transfer. While it is disconnected, every packet
routed to it is discarded whole and counted.

Every signal between the two sides of the die is registered at both ends, with
one more register stage in the middle. A port reset is applied to the
crossbar's view of that port only after the port's current transfers, in and
out, have ended.


Resets
------

Every reset asserts asynchronously and releases synchronously in its own
domain. No unit accepts a transfer while the logic behind it is in reset, and
each unit accepts a transfer in the first cycle after its reset ends.

================ ==================================== ===============================================
Reset            Asserted by                          Effect when asserted alone
================ ==================================== ===============================================
RESET_N pin      board                                every domain, through one synchronizer each.
                                                      The PLL keeps running and locked, so
                                                      status[0] rises about 0.2 us after RESET_N
                                                      rises
rst_osc          RESET_N                              SPI slave idle, frame in progress abandoned;
                                                      the core sees no access in progress
rst_core         RESET_N, PLL loss of lock, register  every core unit; the lanes restart lane init
                                                      and every port its LINK_RESET; SPI accesses
                                                      answer with the not-ready status
rst_tx           rst_core, PLL loss of lock           transmit PHYs hold a low level; every partner
                                                      sees loss of signal on every lane
rst_rx[p]        loss of clk_rx[p], register          port p receive PHYs and both sides of its
                                                      deskew FIFOs; its lanes leave ACTIVE
port reset[p]    register                             after the port's crossbar transfers end: port
                                                      p multi-lane layer, link layer and both sides
                                                      of its deskew FIFOs; the port is disconnected
                                                      and rejoins through LINK_RESET
lane reset       register                             one lane restarts lane init, keeping its
                                                      capture settings
================ ==================================== ===============================================

The registers, counters and event trace are cleared by rst_core alone. A
port reset, a receive reset or a lane reset leaves them as they are, apart
from read-only status and the last message that BC_LAST_CHANNEL shows, which
a port reset sets to zero (its count in bits 23:16 is kept).

A deskew FIFO is reset as a whole by rst_rx[p], port reset[p] and rst_core.
Each reaches the other side through a synchronizer, and the lane stays out of
ACTIVE until both sides are out of reset.

A port reset restarts the port's transmit epoch, so the first change round
after it can carry the epoch that the partner's receiver already holds. The
partner then does not switch and sends no answering round, and LINK_RESET can
complete only after the partner's next periodic round, up to 1,024 rows
(68 us) later.

Loss of clk_rx[p] is detected in clk_core by a toggle monitor within 1 us.
The port is then disconnected and rst_rx[p] is asserted. When the clock
returns, the restart runs in this order: ECLKSYNCB STOP is asserted, CLKDIVF
RST and the port's IDDRX2F resets are asserted and then released while the
edge clock is stopped, and STOP is released last, so that the divider and the
gearing start on the same edge. rst_rx[p] is released in clk_rx[p] once the
divided clock is seen running, at the times given in the clock and reset plan
(Resets).


Lane supervisor
---------------

The supervisor holds the protected copy of each lane's capture settings in
three copies and scrubs them: every 1,024 cycles it takes a bitwise majority of
each entry and writes it back to all three. It counts the failed lane init
attempts of each lane, and after three in a row loads the voted copy into the
lane's live settings through the clk_rx handshake and restarts lane init
(Mitigation and Recovery of Single Event Effects in RTG4 Transceiver Links
Using SpaceFibre, section IV.A). Reloads and scrub corrections are counted and
traced.


Self-test
---------

Each port has a packet generator and a checker in clk_core, placed between
its link layer and the crossbar and reset with the port. Both are set by the
port's SELFTEST_CONTROL register, whose settings the unit keeps through a
port reset.

The generator writes packets into one TX VC buffer of its own link layer
(VC g, bits 3:1). Each packet has the destination of bits 27:20, the payload
length of bits 18:8 (64 bytes if 0, 2,044 if above) and a tag that counts the
packets sent since the generator was turned on, from 0 and modulo 256. A
change of VC, length or destination applies from the next packet.

The payload is the PRBS-31 sequence b(n) = b(n-28) XOR b(n-31), with b(-1)
to b(-31) all ones when the generator is turned on, continued across
packets. Payload word w since the turn-on carries b(32w) in bit 31 down to
b(32w+31) in bit 0, so the first words are 0x0000000E and 0x000000FC. The
bytes past the length are sent as zeros but still use up their bits of the
sequence.

A packet is started only when the TX VC buffer has room for all of it. The
generator keeps that room itself, per VC, from the words written and the
room returned, counting from 512 words at reset whether it is on or not. Its
words go into the link layer only in cycles without a crossbar word, so
crossbar traffic is never held. A packet is in progress once its header has
gone into the link layer. Turning the generator off ends it after the packet
in progress, and a packet still waiting for a free cycle is dropped.
SELFTEST_CONTROL bit 31 (generator_busy) reads 1 from the cycle after a
header enters the link layer to the cycle of its last word, and while any
generator word still holds room in a TX VC buffer, that is until its room
has come back, one cycle late. The host must not route any packet to the
generator's VC while the generator is on or that bit is set, nor change the
generator's VC while the bit is set, because the two streams would mix in
one buffer and the crossbar's room count would run ahead of the buffer.

Bit 31 has no time limit. A generator word gives its room back only when the
link layer sends it or discards it, so the bit stays set for as long as the
port is down or the far end grants no credit on VC g. The unit never gives
up on such words, because they still fill room that the crossbar would
otherwise count as free. While the port is disconnected the generator goes on
writing packets as long as it is on and its room allows. The link layer keeps
the complete packets in the buffer and discards the rest of a packet that was
partly sent, whose room then comes back (see Link reset). The bit is
cleared in one of two ways:

* The port is up and VC g has credit. The link layer sends the words, and
  the bit falls once the room of the last one has come back.
* A port reset or a core reset empties the port's TX VC buffers and resets
  the unit, so the bit reads 0 once the reset has been applied. The generator
  packets still in the buffer are lost.

The host therefore waits for bit 31 with a time limit of its own after
clearing bit 0. A bit still set at the limit means that the words cannot
leave, and the host ends the wait with a port reset (CONTROL bit 4 + p).
Bit 0 must be clear before that reset, because the settings survive it and a
generator that is still on starts again from tag 0.

The room returned for the generator's words is not passed to the crossbar.
The unit counts, per VC, the generator's words whose room has not come back,
from the cycle each enters the unit's output register, and a return for that
VC pays them off before the rest goes on to the crossbar. xbar_room_count
reads 0 while xbar_room_valid is low. The buffer frees words in the order they were written, so the
crossbar's own count stays exact when it uses the VC again.

The checker watches the packets of one RX VC (VC c, bits 7:5) as they
stream from the link layer towards the crossbar. The route of VC c decides
as usual whether those packets are also forwarded or discarded. The first
packet after the checker is turned on or moved to another VC, and the first
after a tag out of order, sets the expected tag. If its payload holds at
least one whole word, the checker loads its sequence state from bits 30:0
of its first payload word, which is not compared. Otherwise the next whole
first word of a later packet loads it. From then on every payload word is
compared with the checker's own sequence, only the bytes within the length.
The destination and the length are not checked.

Every packet of VC c whose grant came while the checker was on gives
ev_selftest_packet at its last word, the packets that set the tag included.
Every payload word that differs and every tag other than the expected one
(a gap, a repeat or a step back) gives ev_selftest_error.

The unit registers the crossbar's words into the link layer and the room
returns to the crossbar, which adds one cycle to each of those paths and
none to the others.


Lane loss and resume
--------------------

Traffic resumes on the surviving lanes within 5 us of a lane being declared
failed, with no packet lost, duplicated or reordered in any VC. The budget
below runs from the declaration at end A (its lane init leaving ACTIVE) to
the first good frame committed at both ends, on three surviving lanes with
16 symbol times of skew. Figures are derived from the design's latencies and
are checked by the lane-kill cases of the top-level testbench.

==== ====================================================================== ========
Step Event                                                                  Time
==== ====================================================================== ========
1    A's lane init leaves ACTIVE; lane TX flushed, INIT1 on the lane        0.15 us
2    INIT1 serialised and received; B's lane PHY decodes it                 0.30 us
3    B's lane init leaves ACTIVE, B's transmitter finishes its row and      0.40 us
     sends a change round behind at most 4 queued words per lane
4    flight, 16 symbols of skew, deskew crossing; A switches its map        0.60 us
5    A sends NACK at once (4 queued words per lane, serialisation)          0.40 us
6    flight and deskew to B; B aborts its frame (EDF_ABORT)                 0.50 us
7    B resends the first frame, 67 words on 3 lanes                         1.49 us
8    flight, deskew, CRC; A commits the frame                               0.50 us
==== ====================================================================== ========

That is 4.34 us. A's own change round reaches B in parallel with steps 2 to
4, and B's first good frame from A follows A's NACK-driven resend of B's
frames, so the second end finishes within the same total. Each end's resume
is its first frame committed after its own receive map switch. Frames
committed between the declaration and the switch still come from the old map
and do not count.

On two surviving lanes step 7 takes 2.23 us, which brings the sum to
5.08 us. The steps are budgeted separately and run shorter in practice (steps
2 to 6 took 1.19 us instead of 2.20 us in the lane-kill cases of the
top-level testbench), so the two-lane case is measured against 5 us rather
than derived.

Lost first ALIGN of a change round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When A's receiver loses the first ALIGN word of B's change round, A
resynchronises until B's repeat 16 rows later. B switched on A's round long
before, and its NACK, resend and ACKs all reach A while A still discards
every word. At its own switch A resends from its base, which can lie behind
B's E. B's NACK(E) reaches A only after A's next round has reported B's new
epoch, which is the link layer rule for this case. The direction from A to B
then takes, on three lanes with 16 symbol times of skew:

==== ================================================================== ========
Step Event                                                              Time
==== ================================================================== ========
1    steps 1 to 3 above; B's change round leaves and its first ALIGN is 0.85 us
     lost at A
2    B's repeat 16 rows later, flight, skew and deskew; A switches its  1.67 us
     map, sends NACK(E) and resends from its base
3    A's round that reports B's epoch, at most 12 rows after A's last   0.80 us
     round (A repeated its own change round until its switch)
4    flight and deskew to B; B's transmitter signals the first report   0.50 us
5    B sends NACK(E) at once (4 queued words per lane, serialisation)   0.40 us
6    flight and deskew to A; A aborts the frame in progress             0.50 us
7    A resends from B's E, 67 words on 3 lanes                          1.49 us
8    flight, deskew, CRC; B commits the frame                           0.50 us
==== ================================================================== ========

That is 6.71 us. The direction from B to A needs only A's NACK after its
switch: 0.85 + 1.67 + 0.40 + 0.50 + 1.49 + 0.50 = 5.41 us. Both sums are
above 5 us, so the requirement is not met by derivation in this case, and the
case is measured instead (the lane-kill case with the first ALIGN word of the
change round corrupted).

Note that at these figures B's NACK reaches A 2.20 us after A's switch, when
A's resend of one stale frame (1.89 us with its start) is already over. If
B's ACK(E) for the stale frame has moved A on to frame E by then, A has
selected SDF E since its switch and takes the repeat as an ACK, so frame E
goes on. The NACK gains time only when its round trip is shorter than the
stale frames that A sends from its base. In the clean lane kill, where A's
base already equals B's E, the repeat reaches A about 1.1 us after A selected
SDF E and is ignored in the same way.

A second fault during the recovery can take the resume past 5 us. When the
resend of frame E is corrupted after its SDF, the receiver answers its EDF
with NACK(E) at once (Receiver), and the partner sends the frame again:
one more NACK flight, abort and 67-word resend on top of the steps above,
7.23 us derived on three lanes and 8.71 us on two. The 5 us of the
requirement is taken for a lane declared failed with no further fault, and
this case is measured and listed rather than met.


Broadcast
---------

A broadcast message is a channel number of 8 bits and 8 data bytes. The
router copies every message it receives on one port to every other port whose
broadcast is enabled, and the host can send one to every enabled port.
Messages overtake data frames on every link and data packets queued in the
router, because they never enter a VC buffer. Messages from one source keep
their order on every output. Messages from different sources have no order.

BC frames
~~~~~~~~~

A message travels in a BC frame of four words: the BC word, two data words and
an EDF. The BC word carries the channel in byte 1 and the frame's sequence
number in byte 2. Data byte k of the message is byte (k mod 4) of data word
k div 4. The EDF carries the CRC-16 of the BC word and the two data words, as
for a data frame whose SDF is the BC word. An FCT whose byte 1 has bit 3 set
is a BC FCT: it carries the cumulative count of BC credits in byte 2, and its
bits 2:0 are sent as zero.

BC frames share the link's sequence numbers, window, retry buffer, frame table
and retry timer with data frames. ACK, NACK, go-back-N, the retry timer, a lane
map switch and LINK_RESET treat a BC frame as a data frame, and a resend sends
BC and data frames again in the order in which they were first sent. The
frame table entry of a BC frame marks it as BC and keeps its channel, and the
retry buffer keeps its two data words. A BC word counts as the SDF of its
number in the rule for a NACK marked as a repeat, and BC frames are counted
in FRAMES_SENT and FRAMES_RESENT with the data frames.

Transmitter
~~~~~~~~~~~

Each link layer has a transmit BC queue of 8 messages in LUT RAM, filled by
the crossbar. The transmit order is control words, then resends, then
first-time BC frames, then first-time data frames. A BC frame starts only at a
frame boundary, so it waits at most for the data frame in progress. While a
data frame is ready to start, at most four first-time BC frames go out in a
row, so a flood of messages takes at most about a fifth of the line and never
stops data. The count of BC frames in a row restarts when a first-time data
frame starts, and a withdrawn BC frame counts in it.

A first-time BC frame starts only with window space and a BC credit, and its
BC word consumes the credit. Its data words come from the head of the transmit
BC queue and are copied into the retry buffer as they leave, like the words of
a data frame. The message leaves the queue in the cycle in which the frame's
EDF is selected, which also returns one message of room to the crossbar.
Taken one stage later, a BC frame selected in the next cycle would send the
same message again.

A BC frame is never cut. A resend request (NACK, map switch or retry timer)
in any cycle of a first-time BC frame, from the cycle in which its BC word is
selected up to the cycle before its EDF is selected, withdraws the frame
whole. The frame ends with an EDF_ABORT, and next, the BC credit, the frame
table entry and the retry buffer's write address go back to their values
before the BC word. The select stage keeps next in the cycle in which it
selects the EDF_ABORT, and the credit and the write address are restored
before the frame selected in the next cycle reaches the read stage. Cut as a
data frame is, a BC frame aborted after one data word would never be
accepted, and one aborted after both would stay in the frame table while
its message stayed at the head of the queue, so the message would be
committed twice. The message model (``msg_bc`` runs) and the transmit
pipeline model (``pipe_bc`` runs) check this rule. The message stays at the head of the queue and is sent
again as a first-time frame. A request in the cycle in which the EDF is
selected finds the frame complete, and the frame is resent with the others.
A resend of a BC frame that is aborted ends with an EDF_ABORT like any resend.

Receiver
~~~~~~~~

A BC word is handled as an SDF: a BC word numbered E with a BC credit
outstanding starts a frame, a duplicate is dropped with ACK(E), and any other
number is a sequence error. A BC word numbered E without a BC credit
outstanding is a sequence error too, which a partner that keeps the credit
rule never causes. A BC frame is committed when its number is E, it
has no erroneous word, it has exactly two data words and its EDF carries the
CRC-16. A BC frame with fewer or more than two data words is a framing error,
counted and answered as for a data frame (Receiver, above). On commit the
message is written into the receive BC queue of 8 messages, E advances and
ACK(E) becomes due. The receive BC queue offers its head to the crossbar.

BC credits
~~~~~~~~~~

BC frames are credit-controlled like a ninth VC. One BC credit is room for one
message in the partner's receive BC queue. The receiver grants another credit
while the messages held plus the credits outstanding stay below 8, and keeps
a cumulative count of 8 bits, carried in BC FCTs. The FCT refresh takes the
BC credit in its turn after VC 7, so every class is refreshed once in 36 us.
The transmitter keeps the BC credits granted and consumed, ignores a BC FCT
whose count is behind the one held, and gets back the credit of a withdrawn
BC frame. When a BC FCT and an FCT of a VC are both due, the BC FCT goes
first unless the last FCT sent was a BC FCT, so neither class can hold up
the other.

Broadcast enable
~~~~~~~~~~~~~~~~

Each port has a broadcast enable (BC_CONTROL bit 0, clear at reset). A port
sends first-time BC frames and BC FCTs only while its enable is set, and skips
the BC turn of the FCT refresh while it is clear. A link layer of version 1.0
reads the BC code as an erroneous word and a BC FCT as an FCT of VC 0, which
would give it credits that were never granted. The enable therefore stays
clear on a port whose partner runs version 1.0, and such a port neither sends
nor grants anything of broadcast. Because a BC frame needs a BC credit, a port
never sends one to a partner whose enable is clear.

The enable is copied into the link layer like its other settings and acts
two clk_core cycles after the register changes. The receiver accepts BC
frames and BC FCTs whatever its own enable, so that
clearing the enable while the link is up never turns frames already granted
into errors. Resends of BC frames also go out whatever the enable. The
crossbar sends messages to a port only while its enable is set.

Crossbar broadcast path
~~~~~~~~~~~~~~~~~~~~~~~

The broadcast path sits beside the data switch, with its own registers at
both edges and in the middle. It has four sources: the head of each input's
receive BC queue and the host's send register. Each input's edge register
takes the head of its queue when it is empty, and the middle holds one
message per source.

One round-robin arbiter serves the sources in turn, starting after the source
served last, and stays on the source it picked until its message has moved.
The targets of a message are the other ports (every port for the host's
messages) that are connected, have broadcast enabled and are not being
quiesced for a port reset. The input a message came from is not among its
ports at all: it gets no copy and counts no drop. Each target has a room
count of 8 messages in the middle, taken by a copy and given back as its
link layer returns room. While a port is quiesced, its room count is held at
8, room that it returns is ignored, and no message is taken from its receive
BC queue.

A message moves in one transfer, in the cycle in which every target either
has room or is to be dropped. A target with room takes its copy. A target
without room is waited for, unless it has no active lane or has had no room
for longer than the broadcast stall time (BC_STALL_TIME, in clk_core cycles),
counted from the first cycle in which the crossbar sees no room for it,
whether a message waits or not, and then its copy is dropped, counted in the target's BC_DROPPED and traced.
A port that is not a target, because it is disconnected, has broadcast
disabled or is quiesced, loses its copy too, counted in its BC_DROPPED but not
traced. A port thus never holds up broadcast between the others for longer
than the stall time, and not at all once it has lost its lanes.

The default stall time of 7,500 cycles (100 us) lies above the longest wait
for room that a single fault can cause on a live link: a lost BC FCT waits up
to 36 us for the refresh, and a corrupted frame whose NACK is lost waits
32 us for the retry timer and then for a resend of the window, 36 us on three
lanes.

Resets and clears
~~~~~~~~~~~~~~~~~

While a port is disconnected, both its BC queues are empty. The messages held
when the disconnection starts, and copies that reach the link layer while it
lasts, are dropped, counted in the port's BC_DROPPED, and their room goes back
to the crossbar. The count follows the start of the disconnection by at
least two cycles, and a message that the crossbar takes from the receive BC
queue in the first cycle of the disconnection is delivered, not dropped. A port reset disconnects the port first, so it clears the
queues in the same way, and the crossbar sets the port's room back to 8 while
the port is quiesced. A link state clear requested by the partner alone keeps
both queues, as complete packets are kept. BC frames that were sent and not
acknowledged when the link state is cleared are lost, as data frames are. A
reset of one end cannot duplicate a committed message, because the receiver
commits only frame E.

Latency
~~~~~~~

The latency of a message is taken from the last word of its BC frame at the
input pins to the first word of each copy at the output pins, under the
standard load on every port, with no other message queued and no fault. A
word takes 16.7 ns on four lanes and 22.2 ns on three.

==== ==================================================================== ======== ========
Step Event                                                                4 lanes  3 lanes
==== ==================================================================== ======== ========
1    capture, 16 symbol times of skew, deskew crossing, commit             0.45 us  0.45 us
2    receive BC queue, edge, middle and edge registers, transmit BC queue  0.11 us  0.11 us
3    data frame in progress: SDF, 64 data words, EDF and one ACK or FCT    1.12 us  1.49 us
4    select, pipeline, lane FIFO of 4 words per lane, serialisation        0.40 us  0.40 us
==== ==================================================================== ======== ========

That is 2.08 us on four lanes and 2.45 us on three. Each single fault below
adds to this figure.

================================================ ===================================== ======== ========
Fault                                            Added delay                           4 lanes  3 lanes
================================================ ===================================== ======== ========
A corrupted frame ahead of the message, or its   NACK (0.40 us), flight and deskew      2.92 us  3.29 us
own BC frame corrupted, on either link           (0.50 us), abort and resend of the
                                                 frames in flight over that round trip
                                                 (0.90 us), the corrupted frame again
                                                 (67 words)
The BC FCT granting the credit it needs lost     the BC turn of the FCT refresh         36.0 us  36.0 us
A lane of either link declared failed            the resume (4.34 us derived on three   4.43 us  5.21 us
                                                 surviving lanes, 5.08 us on two) and
                                                 the BC frame behind the first frame
                                                 resent
================================================ ===================================== ======== ========

The bound does not cover two faults together, such as a corrupted frame whose
NACK is also lost (32 us of retry timer and a resend of the window), a lost
first ALIGN word of a change round during a lane loss (6.71 us resume), or two
BC FCTs lost in turn. Nor does it cover messages queued ahead of the message
(4 words each), a retry timeout, a link reset or a port reset, in which a
message can be lost but is never duplicated, or a target that is dropped after
the stall time.

Rates
~~~~~

The rate targets hold with a background of one message every 100 us into each
port. Each link then carries two messages per 100 us, 8 words, which is 0.2%
of its words on three lanes.

Size
~~~~

Broadcast may grow each link layer and the crossbar by at most a tenth of
their size in version 1.0 (e09e391). Each unit is synthesised alone with
``synth_ecp5 -nowidelut``, and its size is LUT4 + 2 x CCU2C + 4 x
TRELLIS_DPR16X4, because a CCU2C holds two LUT4 and a DPR16X4 takes four LUT4
of a slice pair. Version 1.0 measures 7,778 for the link layer (5,638 LUT4,
1,042 CCU2C, 14 DPR16X4) and 6,686 for the crossbar (4,982 LUT4, 596 CCU2C, 128
DPR16X4), so the limits are 8,555 and 7,354. Broadcast adds no block RAM,
changes nothing outside the link layer, crossbar, register bus and top level,
and closes on the same pins. ``make growth`` measures both units against
version 1.0.


Unit ports
----------

The units connect through the ports below. Single-bit strobes are one cycle
wide in the clock named. Vectors over lanes, VCs or ports are packed, with
element i in the i-th slice (for example ``head_header[32*v +: 32]``).
Resets are active high, asserted asynchronously and released in the clock
they belong to.

Lane PHY (``lane_phy``, one per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ========== =========================================================
Port                 Dir   Clock      Meaning
==================== ===== ========== =========================================================
eclk_rx, clk_rx      in               port's receive edge clock and word clock
rst_rx               in    clk_rx     receive reset (rst_rx[p])
eclk_tx, clk_tx      in               transmit edge clock and word clock
rst_tx               in    clk_tx     transmit reset
rx_gear_rst          in    async      IDDRX2F reset, released with eclk_rx stopped
tx_gear_rst          in    async      ODDRX2F reset, released with eclk_tx stopped
clk_core, rst_core   in    clk_core   core clock and reset (rst_core or port reset)
rx_pad               in               lane input pin
tx_pad               out              lane output pin
rx_valid             out   clk_rx     a word for the deskew FIFO
rx_data[31:0]        out   clk_rx     the word
rx_k[3:0]            out   clk_rx     its K flags
fifo_overflow        in    clk_rx     deskew FIFO overflowed: declare an error burst
tx_write             in    clk_core   write tx_data and tx_k into the lane FIFO
tx_data[31:0]        in    clk_core
tx_k[3:0]            in    clk_core
tx_level[4:0]        out   clk_core   words held in the lane FIFO (may read high)
active               out   clk_core   lane init in ACTIVE
enable               in    clk_core   lane enable (register)
lane_reset           in    clk_core   strobe: restart lane init
train_request        in    clk_core   strobe: discard settings and retrain
init_timeout[15:0]   in    clk_core   cycles allowed in STARTED to CONNECTED
set_strobe           in    clk_core   load set_tap and set_polarity as live settings
set_tap[6:0]         in    clk_core
set_polarity         in    clk_core
live_tap[6:0]        out   clk_core   live capture settings
live_polarity        out   clk_core
live_valid           out   clk_core   settings valid (trained or loaded)
trained              out   clk_core   strobe: training succeeded, live settings are new
attempt_failed       out   clk_core   strobe: a lane init attempt failed
state[2:0]           out   clk_core   lane init state (interface reference encoding)
ev_los               out   clk_core   strobe: loss of signal declared
ev_burst             out   clk_core   strobe: error burst declared
ev_symbol_errors     out   clk_core   strobe: one or more symbol errors since the last strobe
symbol_errors[3:0]   out   clk_core   number of symbol errors in that strobe
==================== ===== ========== =========================================================

Multi-lane layer (``ml_layer``, one per port)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ========== =========================================================
Port                 Dir   Clock      Meaning
==================== ===== ========== =========================================================
clk_rx, rst_rx       in               port's receive word clock and reset
clk_core, rst_core   in    clk_core   core clock, reset (rst_core or port reset)
lane_rx_valid[3:0]   in    clk_rx     words from the lane PHYs
lane_rx_data[127:0]  in    clk_rx
lane_rx_k[15:0]      in    clk_rx
lane_overflow[3:0]   out   clk_rx     deskew FIFO overflow, to the lane PHY
lane_active[3:0]     in    clk_core
lane_tx_write[3:0]   out   clk_core
lane_tx_data[127:0]  out   clk_core
lane_tx_k[15:0]      out   clk_core
lane_tx_level[19:0]  in    clk_core
tx_valid             in    clk_core   link layer word offered
tx_ready             out   clk_core   word taken in this cycle
tx_data[31:0]        in    clk_core
tx_control           in    clk_core   byte 0 is a K character (control word)
rx_valid             out   clk_core   word to the link layer (IDLE and ALIGN removed)
rx_data[31:0]        out   clk_core
rx_control           out   clk_core   byte 0 is a K character
rx_error             out   clk_core   word holds an ERR symbol or fails its CRC-8
rx_switch            out   clk_core   strobe: receive lane map switched
tx_reported          out   clk_core   strobe: the partner's ALIGN words first report the
                                      transmit epoch after a change
tx_map[3:0]          out   clk_core   status
rx_map[3:0]          out   clk_core   status
tx_epoch[3:0]        out   clk_core   status
rx_epoch[3:0]        out   clk_core   status
ev_resync            out   clk_core   strobe: resynchronisation started
ev_round_error       out   clk_core   strobe: a change round was discarded
==================== ===== ========== =========================================================

Link layer (``link_layer``, one per port)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All ports are in clk_core.

======================= ===== ===========================================================
Port                    Dir   Meaning
======================= ===== ===========================================================
clk, rst                in    clk_core, rst_core or port reset
disconnect              in    level: clock lost or port-down timeout; clears link state
up                      out   LINK_RESET handshake complete (the end is up)
ml_tx_*, ml_rx_*        both  the multi-lane layer ports above, names prefixed
ml_tx_reported          in    strobe: send NACK(E) marked as a repeat at once, even with one
                              outstanding
head_valid[7:0]         out   VC's head packet complete, header below valid
head_header[255:0]      out   header word of each VC's head packet
xin_grant               in    strobe: stream the head packet of xin_grant_vc; while no
                              packet streams or with the last word of one
xin_grant_vc[2:0]       in
xin_valid               out   streamed word, one per cycle from the cycle after the grant
xin_data[31:0]          out
xin_last                out   last word of the packet
xout_valid              in    word for a TX VC buffer (room already reserved)
xout_vc[2:0]            in
xout_data[31:0]         in
xout_last               in    last word of the packet
room_valid              out   strobe: room_count words of room freed in TX VC room_vc
room_vc[2:0]            out
room_count[9:0]         out
retry_timeout[15:0]     in    cycles
vc_priority[15:0]       in    two bits per VC
vc_reserved[63:0]       in    eight bits per VC, data words per 1,024 cycles
bc_enable               in    level: broadcast enable (BC_CONTROL bit 0)
bc_out_valid            in    strobe: write a message into the transmit BC queue (room
                              already reserved)
bc_out_channel[7:0]     in
bc_out_data[63:0]       in    data byte k in bits 8k+7 to 8k
bc_room_valid           out   strobe: bc_room_count messages of room freed in the transmit
                              BC queue
bc_room_count[3:0]      out   1 to 8
bc_in_valid             out   level: the receive BC queue holds a message, shown below
bc_in_channel[7:0]      out
bc_in_data[63:0]        out
bc_in_take              in    strobe: remove the head of the receive BC queue; only while
                              bc_in_valid, which must not depend on bc_in_take in the
                              same cycle; the next message is shown in the next cycle
bc_last_channel[7:0]    out   message committed with ev_bc_received, held until the next
bc_last_data[63:0]      out
counters                out   strobes named in the interface reference, ev_bc_received
                              (BC frame committed), ev_bc_sent (first-time BC frame at its
                              EDF) and ev_bc_lost (one message dropped at a disconnection,
                              one per cycle)
======================= ===== ===========================================================

Crossbar (``crossbar``)
~~~~~~~~~~~~~~~~~~~~~~~

All ports are in clk_core. Per port p the link layer's input and output
groups above connect, prefixed ``in<p>_`` and ``out<p>_``: ``in<p>_bc_valid``,
``in<p>_bc_channel``, ``in<p>_bc_data`` and ``in<p>_bc_take`` from the receive
BC queue, and ``out<p>_bc_valid``, ``out<p>_bc_channel``, ``out<p>_bc_data``,
``out<p>_bc_room_valid`` and ``out<p>_bc_room_count`` to the transmit BC
queue.

======================= ===== ===========================================================
Port                    Dir   Meaning
======================= ===== ===========================================================
clk, rst                in    clk_core, rst_core
port_connected[2:0]     in    output port is up
port_lanes_up[2:0]      in    output port has an active lane
quiesce_req[2:0]        in    level: stop new grants to and from the port
quiesced[2:0]           out   level: no transfer to or from the port in progress, and no
                              broadcast copy on its way to the port's link layer
rt_write                in    strobe: write the routing table entry rt_address
rt_address[7:0]         in
rt_wdata[5:0]           in    valid in bit 5, output port in 4:3, output VC in 2:0
rt_rdata[5:0]           out   entry rt_address, two cycles after it is presented
ev_no_route[2:0]        out   strobe per input: packet discarded, invalid route
ev_discard[2:0]         out   strobe per output: packet discarded, port down or no room
bc_enable[2:0]          in    level per port: broadcast enable
bc_stall_time[15:0]     in    cycles without room after which a target's copy is dropped
host_bc_valid           in    level: the host's message below waits to be sent
host_bc_channel[7:0]    in
host_bc_data[63:0]      in
host_bc_take            out   strobe: the host's message has been taken; host_bc_valid
                              falls or shows the next message in the next cycle
ev_bc_drop[2:0]         out   strobe per output: one copy dropped, for any reason
ev_bc_drop_trace[2:0]   out   strobe per output, with ev_bc_drop: the copy was dropped
                              for no active lane or the stall time, and is traced
======================= ===== ===========================================================

Self-test (``selftest_port``, one per port)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All ports are in clk_core. The unit passes the link layer's xin group to
the crossbar unchanged and watches it.

======================= ===== ===========================================================
Port                    Dir   Meaning
======================= ===== ===========================================================
clk, rst                in    clk_core, port reset
control[31:0]           in    the port's SELFTEST_CONTROL register
xin_grant               in    the crossbar's grant to the link layer, watched
xin_grant_vc[2:0]       in
xin_valid               in    the link layer's stream to the crossbar, watched
xin_data[31:0]          in
xin_last                in
room_valid              in    room returned by the link layer
room_vc[2:0]            in
room_count[9:0]         in
xbar_room_valid         out   room passed on to the crossbar, registered
xbar_room_vc[2:0]       out
xbar_room_count[9:0]    out
xbar_valid              in    the crossbar's words for the TX VC buffers
xbar_vc[2:0]            in
xbar_data[31:0]         in
xbar_last               in
xout_valid              out   words into the link layer, registered
xout_vc[2:0]            out
xout_data[31:0]         out
xout_last               out
generator_busy          out   level: a generator packet in progress or generator words in a buffer
ev_selftest_packet      out   strobe: a packet was checked
ev_selftest_error       out   strobe: a payload word differed or a tag was out of order
======================= ===== ===========================================================

Register bus
~~~~~~~~~~~~

The SPI slave in clk_osc reaches the register file in clk_core through a
four-phase handshake. Inside clk_core every unit's registers are wired to the
register file, which decodes the addresses of the interface reference.

======================= ===== ========== ==================================================
Port                    Dir   Clock      Meaning
======================= ===== ========== ==================================================
reg_request             out   clk_core   strobe: access below
reg_write               out   clk_core   write (1) or read (0)
reg_address[14:0]       out   clk_core   word address
reg_wdata[31:0]         out   clk_core
reg_done                in    clk_core   strobe: access complete
reg_rdata[31:0]         in    clk_core   read data with reg_done
======================= ===== ========== ==================================================
