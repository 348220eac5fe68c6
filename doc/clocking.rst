Clock and reset plan
====================

The 25 MHz oscillator on A2 feeds the PLL in the upper-left corner and runs the
SPI slave. The PLL's VCO runs at 600 MHz. CLKOP (300 MHz) is the transmit edge
clock, CLKOS (150 MHz) the transmit word clock and CLKOS2 (75 MHz) the core
clock. The phase of CLKOS is set at run time (see Transmit phase). Each
port's forwarded receive clock enters on the PCLKT pin of its bank, drives an
edge clock through an ECLKSYNCB, and is divided by two in a CLKDIVF to make
the port's 150 MHz receive word clock.

Clocks
------

============ ===================================== ========= ========================
Clock        Source                                Frequency Network
============ ===================================== ========= ========================
clk_osc      osc_clk pin                           25 MHz    global
clk_core     PLL CLKOS2                            75 MHz    global
clk_tx       PLL CLKOS                             150 MHz   global
eclk_tx      PLL CLKOP                             300 MHz   edge clocks, banks 7 6 3
eclk_rx[p]   portp_rx_clk through ECLKSYNCB        300 MHz   edge clock of its bank
clk_rx[p]    CLKDIVF /2 of eclk_rx[p]              150 MHz   global
============ ===================================== ========= ========================

Edge clocks and dividers
------------------------

====== ================================ ================================ ===================
Bank   ECLK0                            ECLK1                            Divider
====== ================================ ================================ ===================
7      port 0 receive                   transmit, through the left       left CLKDIV0
                                        bridge
6      transmit, direct from the PLL    port 1 receive                   left CLKDIV1
3      port 2 receive                   transmit, through the left       right CLKDIV0
                                        bridge
====== ================================ ================================ ===================

The divider of a port must sit on the ECLK of the same index, and bank 7's
ECLK1 cannot reach the left CLKDIV1. Port 0's receive clock must therefore
take ECLK0 of bank 7. nextpnr-ecp5 hands out a bank's two edge clocks in the
order in which it visits the I/O logic, except that a clock arriving through
the left ECLKBRIDGECS is put on ECLK1. The transmit edge clock of banks 7 and 3
is therefore one ECLKSYNCB fed from the left bridge, and bank 6's is fed from
the PLL directly. With bank 7 fed directly, the packer gave the transmit clock
ECLK0 of bank 7 and failed to reach CLKDIV1 from ECLK1 (run record in
``runs/``). No edge clock uses fabric routing.

Resets
------

Every reset asserts asynchronously and releases through a two-stage
synchronizer in its own clock. What each reset clears is given in the
specification's resets section.

=============== =========================================== ==============================
Reset           Sources                                     Released in
=============== =========================================== ==============================
rst_osc         reset_n                                     clk_osc
rst_core        rst_osc, PLL unlocked, CONTROL bit 0        clk_core
rst_tx          rst_core, transmit start sequence           clk_tx, in each lane and each
                                                            forwarded clock
rst_rx[p]       rst_core, CONTROL receive reset, receive    clk_rx[p]
                clock not present
port_rst[p]     rst_core, port reset sequence               clk_core, and clk_rx[p] inside
                                                            the deskew FIFOs
=============== =========================================== ==============================

Each lane releases its own copies of rst_tx and rst_rx[p] through a
synchronizer of its own, fed from the sources in the table, because one
register cannot reach the lanes on both sides of the die within a clk_tx
cycle. rst_tx has no other copy, and each forwarded clock output has one. Inside a lane, leaf registers one cycle deeper
carry each reset to its groups of registers. Every lane therefore leaves
reset two or three cycles after its sources clear, and two lanes can differ
by one cycle, which the partner's deskew absorbs.

At start, the transmit edge clocks are stopped with ECLKSYNCB STOP while the
ODDRX2F gearing is reset and released, and are started last, so that every
transmit lane starts on the same edge. The sequence runs in clk_osc after the
PLL locks, and again around every change of the CLKOS phase (see Transmit
phase).

A receive clock is watched from clk_core through a four-bit counter in
clk_rx[p]. Its top bit, the clock beat, changes every 8 clk_rx cycles (53 ns)
and is synchronised into clk_core. When the beat has not changed for 64
clk_core cycles (853 ns) the clock is lost: the port is disconnected and
rst_rx[p] is asserted. After 63 changes of the beat (3.4 us) the restart runs:
STOP is asserted, the CLKDIVF and the port's IDDRX2F resets are asserted and
released while the edge clock is stopped, and STOP is released last, each step
16 clk_core cycles apart. rst_rx[p] is released after 32 more changes of the
beat, about 1.7 us after STOP is released, so the return takes about 5.7 us
from the first edge of the returning clock. An assertion in the clock block
checks that the divider reset changes only while STOP is high.

Restart order on a board
~~~~~~~~~~~~~~~~~~~~~~~~

The assertion checks the order in simulation, but the behavioural CLKDIVF and
IDDRX2F cannot show what a wrong order does in silicon, so the order remains
not shown by simulation (design review, R2-5). On a board it would show as
follows.
A partner router sends its normal IDLE traffic to the port, and its forwarded
clock is stopped for 5 us and restarted at least 100 times at each corner of
temperature and supply, as in the ``clockstop`` scenario. After each restart
the host reads over SPI, for every receive lane of the port, LANE_STATUS
(failed attempts), SYMBOL_ERRORS, BURST_COUNT and REINIT_COUNT, and takes from
the event trace the time from "receive clock returned" to "lane reached
ACTIVE". A differential probe on the forwarded clock pair confirms each stop
and restart, and status[1 + p] times the port's return.

With the order right, the divider and the gearing start on the same edge at
every restart, so every lane reaches ACTIVE on its first attempt and counts no
symbol error. With it wrong, at some restarts they start one edge-clock cycle
apart, and the IDDRX2F hands its word over next to the divided clock's edge.
Those restarts show code errors from the first word, failed attempts or an
error burst soon after ACTIVE, in an irregular share of the restarts that
moves with temperature. Where the handover still meets its timing the fault
stays hidden. The test can therefore count only if it is also run once on an
image with the order broken (STOP released before the divider reset) and
shows errors there. None of this has been run.

Transmit phase
--------------

The phase of CLKOS against CLKOP decides whether the ODDRX2F transfer from
clk_tx to eclk_tx is safe (see the budgets, Transmit gearing). CLKOS starts
TX_PHASE_RESET (6) eighths of a VCO cycle after CLKOP, through its CPHASE and
FPHASE, and is moved at run time from the TX_PHASE register with the PLL's
dynamic phase inputs. DPHASE_SOURCE is "ENABLED".

============== ===================================================================
PLL input      Use
============== ===================================================================
PHASESEL[1:0]  tied to 00, which selects CLKOS (01 CLKOS2, 10 CLKOS3, 11 CLKOP)
PHASEDIR       0 moves CLKOS later, 1 earlier
PHASESTEP      each falling edge moves CLKOS by an eighth of a VCO cycle (208 ps)
PHASELOADREG   a falling edge returns CLKOS to its CPHASE and FPHASE
============== ===================================================================

PHASESEL and PHASEDIR must settle at least 5 ns before the falling edge,
PHASESTEP must be high for at least 5 ns and PHASELOADREG for at least 10 ns.
These rules, the codes and the step are taken from the port notes of the
dynamic-phase template of Project Trellis's ecppll. The vendor's sysCLOCK
PLL/DLL guide was not available to confirm them, and the PLL model reports
every use that breaks them. PHASESEL is tied rather than taken from the
register, because a step on CLKOP would move the feedback and upset the lock,
and a step on CLKOS2 would move clk_core.

A state machine in clk_core moves the phase, always with the transmit side
stopped. When TX_PHASE differs from the setting in force, it asks the transmit
start sequence in clk_osc for a stop. That sequence stops eclk_tx with
ECLKSYNCB STOP, resets the ODDRX2F gearing 16 clk_osc cycles later and answers
16 cycles after that. The state machine then takes one step every 9 clk_core
cycles (120 ns), the shorter way round the 32 settings. It sets PHASEDIR, and
1 cycle later raises PHASESTEP for 3 cycles. When the settings agree it drops
its request, and the start sequence runs again from its first step, releasing
the gearing reset after 16 cycles and STOP after 16 more. While the transmit
side is stopped, tx_hold holds every transmit lane in reset.

After every rst_core the state machine first returns the PLL to
TX_PHASE_RESET with PHASELOADREG, under the same stop, because nothing is
known to clear a dynamic phase on a loss of lock or a core reset. The
transmit lanes therefore start about 3 us after the core leaves reset. A core
reset that lands in the middle of a step can cut it short, and the PLL model
then reports PHASEDIR changing as PHASESTEP falls. The load that follows puts
the PLL back at TX_PHASE_RESET before the transmit side runs again.

Crossings
---------

Every signal that passes between clocks is listed here. The bound is what the
method needs from the routed design. The routed figures come from the full
place and route and are recorded with it in runs/. Reset releases are not
listed one by one: every reset of the table above releases through its own
reset_sync.

================================ ===================== ============================ ================================
Signal                           From, to              Method                       Bound
================================ ===================== ============================ ================================
PLL lock                         PLL, clk_osc          two-flop synchronizer        level
PLL lock                         PLL, clk_core         two-flop synchronizer        level
receive clock beat               clk_rx[p], clk_core   two-flop synchronizer on a   level, changes every 8 clk_rx
                                                       slow toggle                  cycles
lane words, 36 bits              clk_core, clk_tx      LUT FIFO, Gray pointers      pointer bit skew below one
                                                                                    clk_tx period
transmit mode, 3 bits            clk_core, clk_tx      four-phase handshake         data held, below one clk_tx
                                                                                    period
INIT3 count reached              clk_tx, clk_core      two-flop synchronizer        level
lane commands, 11 bits           clk_core, clk_rx[p]   four-phase handshake         data held, below one clk_rx
                                                                                    period
training result, 10 bits         clk_rx[p], clk_core   four-phase handshake         data held, below one clk_core
                                                                                    period
symbol error count, 4 bits       clk_rx[p], clk_core   four-phase handshake         data held, below one clk_core
                                                                                    period
loss of signal, error burst      clk_rx[p], clk_core   toggle, two-flop, edge       events at least 8 clk_rx cycles
                                                       detect                       apart
in sync, data seen               clk_rx[p], clk_core   two-flop synchronizer        level
last INIT type, 2 bits           clk_rx[p], clk_core   two-flop per bit, taken when bit skew below one clk_core
                                                       two samples agree            period
lane active                      clk_core, clk_rx[p]   two-flop synchronizer        level
receive reset state              clk_rx[p], clk_core   two-flop synchronizer        level
transmit reset state             clk_tx, clk_core      two-flop synchronizer        level
transmit gearing reset, STOP     clk_osc, eclk         asynchronous, changed only   STOP high while they change
                                                       while the edge clock is
                                                       stopped
deskew write pointer, 10 bits    clk_rx[p], clk_core   Gray code, two-flop          bit skew below one clk_core
                                                                                    period (1.14 ns routed out of
                                                                                    context)
deskew read pointer, 10 bits     clk_core, clk_rx[p]   Gray code, two-flop          bit skew below one clk_rx period
deskew write side ready          clk_rx[p], clk_core   two-flop synchronizer        level
SCK, CS_N, MOSI                  pins, clk_osc         two-flop synchronizers       each level at least 80 ns
core ready                       clk_core, clk_osc     two-flop synchronizer        level
transmit phase request           clk_core, clk_osc     two-flop synchronizer, held  level
                                                       until transmit held answers
transmit held                    clk_osc, clk_core     two-flop synchronizer        level
register request, 48 bits        clk_osc, clk_core     four-phase handshake         data held, below one clk_core
                                                                                    period (1.43 ns routed out of
                                                                                    context)
register answer, 32 bits         clk_core, clk_osc     four-phase handshake         data held, below one clk_osc
                                                                                    period (1.69 ns routed out of
                                                                                    context)
core reset request               clk_osc, clk_core     reset synchronizer           held 16 clk_osc cycles
divider and gearing resets       clk_core, eclk        asynchronous, changed only   STOP high while they change
                                                       while the edge clock is
                                                       stopped
================================ ===================== ============================ ================================

The PLL's phase inputs come from clk_core registers and are taken by the PLL
on the falling edges of PHASESTEP and PHASELOADREG, with the setup and widths
given under Transmit phase. They reach no register of another clock.
