Interface reference
===================

This page gives what is seen at the router's pins and registers: the
top-level ports, the SPI protocol of the host, the register map, and the
outcome wherever two requests can meet on one address or resource. Word
formats and protocol rules are in the specification (``doc/spec.rst``) and
the balls in the pin plan (``doc/pins.rst``).


Top-level ports
---------------

=================== ===== ====== ========== ========= ===========================================
Port                Dir   Bank   Standard   Clock     Function
=================== ===== ====== ========== ========= ===========================================
osc_clk             in    0      LVCMOS33             25 MHz oscillator, PLL reference, clk_osc
reset_n             in    0      LVCMOS33   async     board reset, low active
spi_sck             in    0      LVCMOS33   clk_osc   SPI clock, at most 5 MHz, sampled
spi_cs_n            in    0      LVCMOS33   clk_osc   SPI chip select, low active
spi_mosi            in    0      LVCMOS33   clk_osc   SPI data in
spi_miso            out   0      LVCMOS33   clk_osc   SPI data out, always driven
status[4:0]         out   0      LVCMOS33   clk_core  0 ready, 1 to 3 port 0 to 2 up, 4 attention
port0_rx_clk        in    7      LVDS                 forwarded receive clock, 300 MHz
port0_rx_data[3:0]  in    7      LVDS       eclk_rx0  receive lanes, 600 Mb/s
port0_tx_clk        out   7      LVDS                 forwarded transmit clock, 300 MHz
port0_tx_data[3:0]  out   7      LVDS       eclk_tx   transmit lanes, 600 Mb/s
port1_*             ...   6      LVDS                 as port 0
port2_*             ...   3      LVDS                 as port 0
=================== ===== ====== ========== ========= ===========================================

Banks 3, 6 and 7 run at VCCIO 2.5 V and bank 0 at 3.3 V. Every LVDS port is
named by its true pin, and its complement is the pair's other pin.

status[0] is high when the PLL is locked and rst_core has been released.
status[1 + p] is high while port p is up (its LINK_RESET handshake is
complete). status[4] is high while any bit of EVENTS is set whose bit in
EVENT_ENABLE is set.


SPI protocol
------------

The SPI slave uses mode 0 (SCK idle low, data sampled on the rising edge),
most significant bit first. It samples SCK, CS_N and MOSI in clk_osc, so SCK
must not exceed 5 MHz and each SCK level must last at least 80 ns. The first
SCK rise must come at least 200 ns after CS_N falls, and CS_N must stay high
for at least 80 ns between frames. The slave changes MISO 80 to 120 ns after
each SCK rise, so that it is stable at the next one. It drives MISO low from
80 to 120 ns after CS_N rises, and the first bit of a frame from the same
delay after CS_N falls.

A frame whose CS_N falls in or after the first clk_osc cycle after rst_osc
is released is served. A frame whose CS_N fell before that is ignored to its
end, and so is a frame cut by rst_osc.

Each frame, framed by CS_N, carries one access.

================ ============== ===================================================
Bits             MOSI           MISO
================ ============== ===================================================
0 to 15          R/W in bit 15  0 to 7: status byte, 8 to 15: zero
                 (1 = read),
                 word address
                 in 14:0
16 to 23 (read)  ignored        turnaround byte: 0xA5 if read data follows,
                                0x5A if the core is not ready
24 to 55 (read)  ignored        read data, bit 31 first
16 to 47 (write) write data,    zero
                 bit 31 first
================ ============== ===================================================

The read request is sent to the core after bit 15. The answer is back within
1 us, so the turnaround byte is already known when it starts. A write is
issued after bit 47, and a frame that ends earlier issues nothing. Bits after
the last one of an access are ignored, and MISO is zero during them.

The status byte is 0xA0 plus these bits: bit 0 core ready, bit 1 the last
write was done, bit 2 the last access was refused because the core was not
ready. A read while rst_core is asserted returns 0x5A as the turnaround byte
and zeros as data, and a write is dropped and reported in the next status
byte. A frame that is cut short by rst_osc is abandoned, and the core sees no
access in progress.


Register map
------------

Registers are 32 bits wide and word addressed. Bits not named read as zero
and are ignored on write. Access types: R read only, RW read and write, W1C
write 1 to clear, WS write 1 for a strobe (reads 0), CW cleared by any write.
Counters are 32 bits, saturate at the top, and are cleared by any write. An
unmapped address reads as zero and ignores writes.

Global registers
~~~~~~~~~~~~~~~~

======= ==================== ====== ============ ===============================================
Address Name                 Access Reset        Contents
======= ==================== ====== ============ ===============================================
0x000   ID                   R      0x534B5231   device identifier
0x001   VERSION              R      0x00000200   register map version
0x002   CONTROL              WS     0            0 core reset, 6:4 port reset per port,
                                                 10:8 receive reset per port
0x003   STATUS               R                   0 PLL locked, 3:1 port up, 6:4 port receive
                                                 clock present, 9:7 port connected
0x004   EVENTS               W1C    0            sticky: 0 lane left ACTIVE, 1 settings
                                                 reloaded, 2 parity error, 3 packet discarded,
                                                 4 trace overflow, 5 a disconnection began
                                                 (not the disconnected state after reset),
                                                 6 scrub correction, 7 self-test error,
                                                 8 broadcast copy dropped
0x005   EVENT_ENABLE         RW     0            mask of EVENTS for status[4]
0x006   PORT_DOWN_TIMEOUT    RW     375          clk_core cycles without an active lane
0x007   INIT_TIMEOUT         RW     7500         clk_core cycles for STARTED to CONNECTED
0x008   RETRY_TIMEOUT        RW     2400         clk_core cycles of the retry timer
0x009   LANE_ENABLE          RW     0xFFF        bit 4p+l enables lane l of port p
0x00A   SETTINGS_LOCK        RW     0            bit 4p+l keeps training out of the copy
0x00B   SCRATCH              RW     0            no function
0x00D   TX_PHASE             RW     0x00000606   4:0 clk_tx phase setting, 12:8 setting in
                                                 force (read only), 16 change in progress
                                                 (read only)
0x010   NO_ROUTE_COUNT0..2   CW     0            0x010 + input: invalid route discards
0x013   DISCARD_COUNT0..2    CW     0            0x013 + output: port down or no room
0x016   SCRUB_COUNT          CW     0            protected copy corrections
0x017   BC_STALL_TIME        RW     7500         15:0 clk_core cycles without room after
                                                 which a copy is dropped
0x018   BC_SEND              RW     0            7:0 channel; a write sends a message,
                                                 30 last write refused (read only),
                                                 31 message waiting (read only)
0x019   BC_SEND_LOW          RW     0            message data bytes 0 to 3
0x01A   BC_SEND_HIGH         RW     0            message data bytes 4 to 7
======= ==================== ====== ============ ===============================================

A write of BC_SEND hands the crossbar a message with the channel written and
the data of BC_SEND_LOW and BC_SEND_HIGH, byte k of the message in bits
8(k mod 4)+7 to 8(k mod 4) of BC_SEND_LOW for k below 4 and of BC_SEND_HIGH
otherwise. The message goes to every port that is connected and has broadcast
enabled. Bit 31 reads 1 until the crossbar has taken the message, and a write
while it is set is ignored and sets bit 30, which the next accepted write
clears.

CONTROL bit 0 asserts rst_core for 16 clk_osc cycles. It is handled in
clk_osc, so it works while the core is in reset. The port and receive reset
bits start the sequences of the specification's resets section.

Transmit phase
~~~~~~~~~~~~~~

TX_PHASE sets the phase of clk_tx against the transmit edge clock, which
decides whether the words of every transmit lane pass safely through its
ODDRX2F. Setting n puts the PLL's CLKOS n eighths of a VCO cycle (208.3 ps)
after CLKOP, and the 32 settings cover one clk_tx period. The reset value 6
is derived from assumed clock tree delays in the budgets (``doc/budgets.rst``,
Transmit gearing), and is only a starting point.

A write of a new setting stops every transmit lane, moves the PLL to it one
step at a time the shorter way round, and starts the lanes again. Bits 12:8
follow each step. Bit 16 reads 1 from the write until the last step is taken
and the restart has begun, at most 5 us, and the lanes leave reset 1.3 us
after it clears. Every partner sees a loss of signal on every lane, and the
lanes return through lane init. Every link loses all its lanes at once, so
it is disconnected and starts again with a LINK_RESET handshake (specification,
Link reset), and the packets it held in flight are lost. The setting is
therefore changed with traffic stopped. A write of the setting already in
force does nothing. A core reset returns the register and the PLL to setting 6.

The setting that suits a unit depends on its clock tree delays, so the host
finds it for each unit, with the board at its working temperature and supply,
and writes it after every reset. Each port is either looped back, its
transmit pairs to its own receive pairs, or cabled to a partner router whose
counters the host can read. For each of the 32 settings the host:

1. writes the setting and waits until bit 16 reads 0
2. waits until every lane of every port is ACTIVE, at most 1 ms
3. clears SYMBOL_ERRORS of the receiving lanes, waits 100 ms and reads them

A setting passes when every lane reached ACTIVE and no lane counted a symbol
error in the 100 ms (60 million bits per lane). The host takes the centre of the
longest run of passing settings, counted round the 32, the lower of two
centres for an even run. The run must be at least 5 settings long, so that
the setting taken keeps two steps (417 ps) on each side, and a unit with a
shorter run fails. The budgets expect two runs of 6 or 7 settings, 16 apart.

Port registers
~~~~~~~~~~~~~~

Port p has its registers at 0x100 + 0x40 p.

======= ==================== ====== ============ ===============================================
Offset  Name                 Access Reset        Contents
======= ==================== ====== ============ ===============================================
0x00    PORT_STATUS          R                   0 up, 1 connected, 2 receive clock present,
                                                 7:4 transmit map, 11:8 receive map,
                                                 15:12 transmit epoch, 19:16 receive epoch,
                                                 23:20 active lanes, bit 20 + l for lane l
0x01    VC_PRIORITY          RW     0            two bits per VC, VC 0 in 1:0, 3 highest
0x02    VC_RESERVED_LOW      RW     0            eight bits per VC for VCs 0 to 3
0x03    VC_RESERVED_HIGH     RW     0            eight bits per VC for VCs 4 to 7
0x04    SELFTEST_CONTROL     RW     0            0 generator on, 3:1 its VC, 4 checker on,
                                                 7:5 its VC, 18:8 payload bytes (64 if 0),
                                                 27:20 destination written in the header,
                                                 31 generator busy (read only): a packet in
                                                 progress or its words still in the buffer,
                                                 without time limit; cleared when they have
                                                 left or by a port reset
0x05    BC_CONTROL           RW     0            0 broadcast enable
0x06    BC_LAST_CHANNEL      R      0            7:0 channel of the last message received,
                                                 23:16 messages received modulo 256
0x07    BC_LAST_LOW          R      0            data bytes 0 to 3 of that message
0x08    BC_LAST_HIGH         R      0            data bytes 4 to 7 of that message
0x10    FRAMES_SENT          CW     0            first-time SDF and BC words sent, that of
                                                 a withdrawn frame included (its number is
                                                 used again)
0x11    FRAMES_RESENT        CW     0            SDF and BC words of resends, that of an
                                                 aborted resend included
0x12    NACKS_SENT           CW     0
0x13    NACKS_RECEIVED       CW     0            every NACK received, a repeat taken
                                                 as an ACK included
0x14    CRC_ERRORS           CW     0            frames discarded for a bad CRC-16 or an
                                                 erroneous word
0x15    SEQUENCE_ERRORS      CW     0            frames discarded for their number or
                                                 framing. A run of data words outside a
                                                 frame counts once, and its words are
                                                 skipped up to the next EDF, EDF_ABORT, SDF
                                                 or BC word
0x16    RETRY_TIMEOUTS       CW     0
0x17    PARITY_ERRORS        CW     0            any link-layer RAM
0x18    PACKETS_IN           CW     0            packets received from the link
0x19    PACKETS_OUT          CW     0            packets sent on the link
0x1A    LINK_RESETS          CW     0            handshakes in which this end's own step
                                                 reached DONE (not those run by the partner
                                                 alone)
0x1B    RESYNCS              CW     0            multi-lane resynchronisations
0x1C    MAP_SWITCHES         CW     0            receive map switches
0x1D    MALFORMED            CW     0            malformed headers dropped
0x1E    SELFTEST_PACKETS     CW     0            packets checked
0x1F    SELFTEST_ERRORS      CW     0            payload words that differed and tags out
                                                 of order (EVENTS bit 7, not traced)
0x20    BC_RECEIVED          CW     0            BC frames committed
0x21    BC_SENT              CW     0            first-time BC frames sent, at their EDF
0x22    BC_DROPPED           CW     0            copies for this port dropped by the
                                                 crossbar, and messages dropped from its
                                                 BC queues while disconnected
======= ==================== ====== ============ ===============================================

BC_CONTROL bit 0 enables broadcast on the port (specification, Broadcast).
It must stay clear on a port whose partner runs version 1.0 of the link
rules, which would take a BC FCT as an FCT of VC 0.

A read of BC_LAST_CHANNEL also copies the data of the message it shows into
the values that BC_LAST_LOW and BC_LAST_HIGH return, so reading the three in
that order gives one message even while new ones arrive. Until the first
read they return zero.

Lane registers
~~~~~~~~~~~~~~

Lane l of port p (lane number n = 4p + l) has its registers at 0x200 + 0x10 n.

======= ==================== ====== ============ ===============================================
Offset  Name                 Access Reset        Contents
======= ==================== ====== ============ ===============================================
0x0     LANE_CONTROL         WS     0            0 lane reset, 1 train request
0x1     LANE_SETTINGS        RW     0            6:0 DELAYF tap, 8 polarity, 9 valid (read
                                                 only); a write loads the live settings
0x2     LANE_STATUS          R      0            2:0 lane init state, 3 active,
                                                 5:4 failed attempts in a row, 3 when the
                                                 lane is left failed
0x3     LOS_COUNT            CW     0
0x4     BURST_COUNT          CW     0
0x5     SYMBOL_ERRORS        CW     0
0x6     REINIT_COUNT         CW     0            times the lane left ACTIVE
0x7     RELOAD_COUNT         CW     0            supervisor reloads
======= ==================== ====== ============ ===============================================

Lane init states: 0 DISABLED, 1 WAIT, 2 TRAINING, 3 STARTED, 4 CONNECTING,
5 CONNECTED, 6 ACTIVE.

After three failed lane init attempts in a row the supervisor loads the
protected copy into the live settings and restarts lane init. The reload is
counted in RELOAD_COUNT, traced as code 0x05 and sets EVENTS bit 1. A lane
that then fails three more attempts without reaching ACTIVE is not reloaded
again but left failed. Its LANE_STATUS bits 5:4 read 3, lane init keeps
retrying with the same settings, and its failed attempts are no longer
traced. The lane leaves this state when it reaches ACTIVE, when a training
succeeds, or when the host writes its LANE_SETTINGS, its PROTECTED_n or bit 0
of its LANE_CONTROL.

LANE_SETTINGS reads the live copy held by lane init. The receiver applies its
own copy, which is loaded from that one by a LANE_SETTINGS write, a reload and
each receive restart, so an upset of the receiver's copy does not show in
LANE_SETTINGS.

Protected copy, routing table and trace
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ==================== ====== ============ ===============================================
Address Name                 Access Reset        Contents
======= ==================== ====== ============ ===============================================
0x300+n PROTECTED_n          RW     0            lane n: 6:0 tap, 8 polarity, 9 valid; a read
                                                 returns the majority, a write sets all three
0x400+d ROUTE_d              RW     0            destination d: 5 valid, 4:3 output port,
                                                 2:0 output VC. Port 3 makes the entry
                                                 invalid, and its packets are discarded and
                                                 counted in NO_ROUTE_COUNT
0x500   TRACE_DATA           R      0            oldest trace entry, removed by the read
0x501   TRACE_LEVEL          R      0            entries held (0 to 1,024)
0x502   TIME                 R      0            microseconds since rst_core, 32 bits
======= ==================== ====== ============ ===============================================

A trace entry has the valid flag in bit 31, the event code in bits 30:24, the
source in bits 23:16 (lane number, or 0x10 + port) and the low 16 bits of TIME
in bits 15:0. Reading an empty trace returns zero. When the trace is full the
newest events are dropped and EVENTS bit 4 is set.

======= ===============================================
Code    Event
======= ===============================================
0x01    lane left ACTIVE
0x02    lane reached ACTIVE
0x03    loss of signal
0x04    error burst
0x05    capture settings reloaded
0x06    training failed
0x10    port up (LINK_RESET complete)
0x11    port disconnected
0x12    receive map switched
0x13    multi-lane resynchronisation
0x14    retry timeout
0x15    parity error
0x16    malformed header
0x20    packet discarded, invalid route
0x21    packet discarded, output down or without room
0x22    broadcast copy dropped, output without active lane or without room
        for longer than BC_STALL_TIME
0x30    protected copy corrected by the scrub
0x31    receive clock lost
0x32    receive clock returned
======= ===============================================

Code 0x32 is recorded only when a receive clock comes back after a loss. Its
first presence after rst_core records nothing.


Concurrent requests
-------------------

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

======================================================= ================================================
Case                                                    Outcome
======================================================= ================================================
Host clears a counter in the cycle of an increment      the counter keeps that cycle's increment (1, or
                                                        the symbol errors it carries); no event is lost
Host reads a counter while it increments                the value before or after the increment; the
                                                        32 bits are always read in one cycle
Host writes EVENTS while an event sets the same bit     the bit stays set
Host writes ROUTE_d while a packet to d waits           a packet granted before the write keeps its
                                                        route; any later grant uses the new entry
Host writes LANE_SETTINGS while the supervisor          both are applied in clk_core order; in the same
reloads the lane                                        cycle the reload is applied first and the host
                                                        write last
Host writes PROTECTED_n while the scrub writes it       the host write wins; the scrub of that entry
                                                        runs again in its next pass
Training completes while the host writes PROTECTED_n    the host write wins in the same cycle
Two trace events in one cycle                           recorded in the order of their codes
One event again before its first entry is written       one entry for both; the counters count both
(entries are written one per clk_core cycle)
Host reads TRACE_DATA as an event is added              the read removes the oldest entry only
Port reset and receive reset of one port together       the port reset sequence runs; the receive
                                                        reset is applied in it
Lane reset while the lane trains                        training stops, settings stay invalid, lane
                                                        init restarts at WAIT
Two outputs request one input in the same cycle         the output first in the rotating order wins;
                                                        the other tries again in the next cycle
A route targets the self-test generator's VC while      not allowed; the packets of both mix in the
the generator is on or SELFTEST_CONTROL bit 31 is set   TX VC buffer, so the host must clear such
                                                        routes before setting bit 0, set them
                                                        again only once bit 31 reads 0, and
                                                        leave bits 3:1 alone while bit 31 is set
Crossbar word and self-test word for one link layer     the crossbar word goes first; the generator
in one cycle                                            waits for a free cycle
Host writes TX_PHASE while a change is in progress      the change goes on to the new setting, and the
                                                        transmit side restarts once, after the last step
Core reset during a TX_PHASE change                     the change is abandoned; the PLL is returned to
                                                        setting 6 before the transmit side restarts
Messages of two sources for one output                  one round-robin arbiter moves one message
                                                        at a time; their order is free, and each
                                                        source keeps its own order
Host writes BC_SEND while bit 31 is set                 the write is ignored and bit 30 is set
Host reads BC_LAST_CHANNEL in the cycle of a commit     the old or the new message, and BC_LAST_LOW
                                                        and BC_LAST_HIGH then show that same message
Host clears BC_CONTROL bit 0 while BC frames are in     resends go on; no first-time BC frame or BC
flight or queued                                        FCT is sent; the crossbar sends the port no
                                                        more messages, and those already in its
                                                        transmit BC queue wait there until the bit
                                                        is set again or the port is disconnected
A message for a port that is quiesced for its reset     dropped for that port and counted in its
                                                        BC_DROPPED
Port reset or disconnection with messages in the        the messages are dropped and counted in the
port's BC queues                                        port's BC_DROPPED
Port reset while SELFTEST_CONTROL bit 31 is set         the generator words in the port's TX VC
                                                        buffers are discarded and bit 31 reads 0
                                                        after the reset; a generator still on
                                                        starts again from tag 0
======================================================= ================================================
