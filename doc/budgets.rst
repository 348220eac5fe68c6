Interface timing budgets
========================

The timer checks one clock at a time inside the device and knows nothing of
the pins, so the budgets below are worked by hand. Figures marked (a) are
assumed: no data-sheet value or measurement for them was available to the
project. They are replaced when one is. Device figures without the mark are
from the Project Trellis timing database for the LFE5U-85F at speed grade 8,
which was extracted from the vendor's timing models and holds cell delays and
checks but no clock network delay.


Lane capture window
-------------------

A lane is 600 Mb/s, so one unit interval (UI) is 1,667 ps. The partner
forwards a clock that is edge aligned with its data, and the receiver delays
each lane's data with its own DELAYF until the edge-clock edge sits in the
middle of the eye. Training removes every static offset between a lane and the
clock, including the edge-clock insertion delay and the board routing of that
lane, as long as the offset is covered by the tap range. What is left are the
parts that move from bit to bit and with temperature.

===================================================== ==========
Item                                                  ps
===================================================== ==========
Unit interval                                         1,667
Partner data-to-clock skew at its pins, 160 ps either -320
way (a)
PLL and forwarded-clock jitter, peak to peak (a)      -100
Inter-symbol interference on the harness (a)          -250
IDDRX2F setup (284 ps) and hold (98 ps) to ECLK       -382
Eye seen by training                                  615
Half of it, on each side of the sampling point        307
Tap quantisation, half of one 25 ps step (a)          -13
Drift of delay with temperature and voltage after     -100
training, either way (a)
Margin on each side of the sampling point             194
===================================================== ==========

The partner is another router, so its skew is that of an ODDRX2F transmit
interface. The figure is the example that the ECP5 and ECP5-5G High-Speed I/O
Interface technical note gives for an aligned GDDRX2 transmit interface at
400 MHz (section on clock-to-out constraints for transmit interfaces). It is
marked (a) until the data sheet value is taken. The behavioural IDDRX2F of the
testbench uses a 60 ps setup and a 60 ps hold, so a tap outside the eye gives
bit errors in simulation, but its eyes are 262 ps wider than the database
window allows.

The 128 taps of 25 ps (a) span 3.2 ns, almost two UI, so every static offset
can be brought to the centre of an eye. The budget expects a run of about 24
error-free taps. Training takes the centre of its run and fails a lane whose
run is shorter than 10 taps. A run of n taps spans n x 25 ps, so half of it
less quantisation and drift leaves 12.5n - 113 ps on each side of the
sampling point: -13 ps for 8 taps, -0.5 ps for 9 and +12 ps for 10. Ten taps
is therefore the shortest run with a positive margin, and a lane that trained
on 8 or 9 taps could fail later as the device warms.


Lane-to-lane skew
-----------------

The lanes of a port may arrive up to 16 symbol times (4 words) apart. That
limit is the specification's (Deskew depth) and covers harness length
differences and a lane's independent restart. The receiver takes skew out in
four stages, each in whole units of the stage before.

========================== =============== =====================
Stage                      Removes         Range
========================== =============== =====================
DELAYF training            part of a bit   128 taps, 3.2 ns (a)
Bit slip in the gearbox    whole bits      one symbol
Comma alignment            whole symbols   one word
Deskew FIFO                whole words     512 rows
========================== =============== =====================

The four lanes of a port leave one bank on one edge clock, and their gearing
is reset and released together while that clock is stopped, so the
transmitter adds no whole-bit skew of its own. Its output skew (320 ps at
most, as above) is a fifth of a bit.

The specification derives the deskew depth: 4 words of skew, 1 word of
assembly, 2 words of crossing and 16 words for a change round held at an
ALIGN, 23 words against 512 rows. The FIFO would hold 493 words (32.9 us) of
skew before it overflows, but the receiver sets a lower limit. It drops a held
ALIGN once 8 more words have queued behind it, so a skew of 8 words (533 ns)
or more breaks every change round. The design therefore tolerates twice the
specification's skew, a margin of 4 words (267 ns). The top-level scenario
``skew16`` runs at the specification's limit.


Transmit gearing
----------------

clk_tx (PLL CLKOS, 150 MHz) clocks the ODDRX2F of every transmit lane
together with eclk_tx (CLKOP, 300 MHz) through the edge clock of its bank.
Bank 6 takes eclk_tx from the PLL directly, and banks 7 and 3 take it through
the left bridge. One CLKOS phase serves all three banks.

The ODDRX2F takes its word on a clk_tx rising edge and moves it to the edge
clock inside the cell. The timing database gives the cell one check between
the two clocks: the rising edge of the word clock against the rising edge of
the edge clock, with 0 ps setup and 0 ps hold. The transfer is therefore taken
to be safe while the clk_tx rising edge at each cell keeps clear of every
eclk_tx rising edge, and best half an edge-clock period (1,667 ps) after one
(a). That hazard repeats every edge-clock period, so an error of a whole
period in the CLKOS phase does no harm. The behavioural ODDRX2F of the
testbench loads its word on the falling edge of the edge clock instead. The
two descriptions disagree, and no vendor document of the cell's transfer was
available to settle it.

The offset of clk_tx after eclk_tx at a bank is the CLKOS phase plus the
insertion delay of clk_tx less that of eclk_tx to the bank. nextpnr-ecp5 gives
every global clock arc zero delay and reports no edge-clock delay, the
database has no clock network figures, and no ECP5 figure for either tree was
available. The insertion delays are therefore assumed.

=================================================== ==============
Insertion delay                                     ps
=================================================== ==============
clk_tx, PLL to the side banks on the primary tree   2,000 ± 250
(a)
eclk_tx to bank 6, through its ECLKSYNCB (a)        1,000
eclk_tx to bank 7, through the bridge (a)           1,300
eclk_tx to bank 3, through the bridge across the    2,000
die (a)
=================================================== ==============

The 250 ps is half the device figure of the clock tree model below. With
CLKOS in phase with CLKOP, clk_tx would then follow eclk_tx by 1,000 ps at
bank 6, 700 ps at bank 7 and 0 ps at bank 3, each within 250 ps, so the three
banks spread over 1,500 ps around a centre of 500 ps. A CLKOS phase of
1,167 ps puts that centre at 1,667 ps. The phase moves in steps of an eighth
of a VCO cycle (208 ps), and the nearest setting, 6 steps (1,250 ps), is the
reset value TX_PHASE_RESET. It lies 83 ps from the centre.

======================================================= ==========
Item                                                    ps
======================================================= ==========
Edge-clock period                                       3,333
Word-clock setup and hold at the cell, 0 and 0 in the   -200
database, taken as 100 each (a)
Jitter between clk_tx and eclk_tx at the cells, peak    -150
to peak (a)
Spread of the offset over the three banks (a)           -1,500
Edge-clock skew between the lanes of one bank (a)       -50
Window for the common CLKOS phase                       1,433
======================================================= ==========

The transfer is safe at every transmit lane while the CLKOS phase stays
within 716 ps of the centre of that window, three steps either way. With the
assumed delays the reset value is inside it with 633 ps to spare. Nothing
bounds the error of four assumed insertion delays, though, so the phase is
adjustable at run time through the TX_PHASE register, and the host finds it
for each unit with the sweep given in the interface reference. A setting taken
from the sweep is within half a step (104 ps) of the centre it measured and
keeps 412 ps after a drift of 200 ps (a) with temperature and voltage. Under
the assumed figures a sweep of the 32 settings shows two error-free runs of 6
or 7 settings, 16 settings apart.

Project Trellis's ecppll puts CLKOS (divide 4) in phase with CLKOP at CPHASE
1, while the LiteX ECP5 PLL code, changed to match the vendor tool, puts it at
CPHASE 3 (the divider less one). The two differ by two VCO cycles, exactly one
edge-clock period, so the reset value means the same under either. The
testbench models no tree delay. There the reset value puts clk_tx 617 ps
before the nearest edge-clock falling edge at bank 6, outside the 400 ps
window of the behavioural ODDRX2F. The clock smoke test
(``tests/unit/clock_smoke``) shows the reset value and the steps on the PLL
model, and says nothing about the silicon transfer.


SPI
---

The SPI slave samples SCK, CS_N and MOSI with two flip-flops each in clk_osc
(40 ns period). It acts on a rising SCK edge at the clk_osc edge after the one
at which the second flip-flop shows it, which is 80 to 120 ns after the SCK
edge reaches the first flip-flop. MOSI is taken from the same sample as SCK,
and MISO changes at that acting edge.

===================================================== ==========
Item                                                  ns
===================================================== ==========
SCK period at 5 MHz                                   200
SCK pin to the first flip-flop: input buffer 0.97,    4.0
routing 3 (a)
First flip-flop to the acting clk_osc edge, worst     120.0
Clock-to-out and routing to the MISO pin (a)          3.0
MISO output buffer, LVCMOS33                          2.2
Board delay, SCK in and MISO out (a)                  2.0
MISO valid at the master after its SCK rise           131.2
Master setup time (a)                                 10.0
Margin on MISO                                        58.8
===================================================== ==========

MISO changes no earlier than 80 ns after the SCK rise on which the master
sampled the previous bit, against a master hold time of 5 ns (a), a margin of
75 ns. The first MISO bit is driven when the slave sees CS_N fall, on the
same delays, so the first SCK rise must come at least 200 ns after CS_N falls
and keeps the same 58.8 ns.

The slave needs each SCK level for 80 ns, so that it is sampled at least once
whatever the phase of clk_osc. At 5 MHz a master keeps that with a duty cycle
between 40 and 60 %. MOSI is taken from the clk_osc sample that first shows
the new SCK level, or from the next one when that sample falls on the edge.
It must therefore reach its flip-flop no later than SCK and stay for 80 ns
after it. With 2 ns (a) between the MOSI and SCK input routes, a mode 0
master that changes MOSI on the falling SCK edge, 100 ns after the rise,
leaves 98 ns of setup and 18 ns of hold. A faster SCK than 5 MHz breaks the
80 ns level and the MOSI hold, and is not supported.


RESET_N
-------

RESET_N (ball B4, LVCMOS33, low active) asserts rst_osc asynchronously
through the two-flip-flop reset synchronizer of clk_osc, and every other
reset follows from rst_osc (see the clocking reference). The input has no
filter.

=================================================== ====================
Item                                                Value
=================================================== ====================
Shortest pulse width at an LVCMOS33 input           2.5 ns
Shortest reset pulse width of a flip-flop           0.57 ns
Low time the host must give                         1 us
rst_osc released after RESET_N rises                40 to 80 ns, plus
                                                    about 1 ns of input
First SPI frame (CS_N falling) after RESET_N rises  at least 1 us
=================================================== ====================

A low pulse of 2.5 ns or more at the pin resets the device, and a shorter
one may, so the board must keep RESET_N free of glitches with a pull-up and a
clean driver.
The 1 us low time is 400 times what the input needs and allows for a slow
edge. The release may come at any phase of the oscillator, because the
synchronizer takes it up. The host holds CS_N high while RESET_N is low and
for 1 us after it rises, because the slave ignores a frame whose CS_N fell
before rst_osc was released and abandons a frame cut by it.

RESET_N does not reset the PLL. The core leaves reset once the PLL is locked,
and status[0] rises about 8 clk_core cycles (107 ns) later. No lock time for
the ECP5 PLL was available, so the host waits for status[0], or for the ready
bit of the SPI status byte, before it touches a core register. Until then a
read answers with the not-ready turnaround byte. The transmit lanes start
about 3 us after the core leaves reset, once the PLL has been returned to its
reset phase.


Status outputs
--------------

Each of the five status pins (LVCMOS33, 8 mA) is driven by a flip-flop in
clk_core with no logic after it, so it changes only on a clk_core edge and
does not glitch. The pins summarise registers, and a board treats each of them
as an asynchronous level.

=================== ========================================== ==================
Pin                 Set from                                   Delay to the pin
=================== ========================================== ==================
``status[0]``       PLL lock, once the core is out of reset    8 cycles after lock
``status[1..3]``    the port's LINK_RESET handshake complete   1 cycle
``status[4]``       an EVENTS bit whose enable is set          3 cycles
=================== ========================================== ==================

A pin changes within 7.2 ns of its clk_core edge: 5 ns of routing (a) and the
2.2 ns LVCMOS33 output buffer. RESET_N low clears every pin through the
asynchronous resets within about 10 ns (a). A level can last as little as one
clk_core cycle (13.3 ns), for example a port that comes up and is disconnected
at once. A board that must see every change samples at 150 MHz or faster,
with two flip-flops per pin. The pins are meant to be polled slower, because
EVENTS and the event trace keep every change. The pins change independently,
so one sample of several pins can mix old and new values. Before the device
is configured the design does not drive the pins, so the board pulls each of
them low, and they read deasserted until then. The routed netlist was not
inspected for the flip-flop on each pin.


Clock-domain crossings
----------------------

Every crossing is listed in the clocking reference (``doc/clocking.rst``)
with its method. A synchronised bit needs no bound beyond metastability, and a
Gray-coded bus needs its bits' routed delays to differ by less than one period
of the destination clock (13.3 ns for clk_core, 6.7 ns for clk_rx and clk_tx).
A handshake holds its data stable from the request until the acknowledge
returns, at least four destination cycles, so its data bits would tolerate a
routed delay of four destination periods. The clocking reference asks for
less than one period, which leaves that margin unused. The routed bounds are
taken from the full place and route by ``scripts/crossing_report.py`` and
recorded with it in runs/. The routed delays leave out the clock trees, which
nextpnr does not time. The tree of each clock is bounded by the device figure
of the clock tree model below, so the script adds that figure for each of the
two clocks, 1 ns (a) in all, to every skew and data figure, and reports and
judges the sum against the bound.


Hold time
---------

Hold is checked on the routed image by ``scripts/hold_report.py``, because
nextpnr-ecp5 prints no hold slack. The script reads the SDF that nextpnr-ecp5
writes from the routed design. For every checked pin of a register, block
RAM, LUT RAM write port or gearing cell it finds the earliest arrival from a
register of the same clock, with the fast-corner minimum of every
clock-to-out, routing and logic arc on the way. The slack is that arrival less
the hold time of the pin and the skew of the clock tree between the two
registers. Paths from another clock are crossings and are covered by the
crossing report. The clocks below are checked. A listed clock without a
path, or a clock of the design that is not listed, fails the check.

========== ========
Clock      Network
========== ========
clk_osc    global
clk_core   global
clk_tx     global
clk_rx[0]  global
clk_rx[1]  global
clk_rx[2]  global
========== ========

The script must read the design exactly as nextpnr timed it, or it fails.
Every SDF line must be understood, every cell of the routed design must be in
the SDF, and apart from pins and the clock network every used input needs an
arc or a check and every used output an arc. On each clock the longest path
that the script finds from the same arcs must equal the critical path in the
nextpnr log to within 5 ps.

Clock tree model
~~~~~~~~~~~~~~~~

nextpnr-ecp5 gives every arc of the global clock network zero delay, so the
SDF holds no insertion delay and no skew. The skew between two registers is
bounded by hand from the shape of the primary clock tree, which the Project
Trellis device database gives for the LFE5U-85F. The centre feeds one row in
each quadrant, each row feeds three spines, and the tap of each spine drives a
branch to its left and one to its right in every row. Two registers share the
tree down to the point where their clock paths divide, and only the part below
that point can make them differ. The skew is taken by that point.

========== ================================================= ========
Divides    Clock paths differ in                             Skew ps
========== ================================================= ========
tile       the slice clock select of one tile                25 (a)
branch     one branch of one tap, along one row              75 (a)
spine      one spine, between rows or sides of its tap       200 (a)
quadrant   the quadrant row, between spines                  325 (a)
device     the quadrant feeds from the centre                500 (a)
========== ================================================= ========

No ECP5 figure for primary clock skew, or for any part of the tree, was
available to the project. The device figure is a judgement set high. Each
lower level takes the share of it that its unshared part of the tree is taken
to carry (5, 15, 40 and 65 %). The script also gives the least slack with no
skew at all, which is the skew the image tolerates, so a published figure can
be compared with a run record without a new run.

On the four seeds of the flow with the half-die regions alone
(``runs/2026-12-22-pnr-regions-halves``, design of 9700e8e) clk_core failed
by 0.091 to 0.094 ns on one or two direct flip-flop to flip-flop paths per
seed whose two ends lay on neighbouring tiles in different quadrants; the
failing paths held up to 406 to 409 ps of skew. The flow now keeps every
flip-flop out of a gutter of four columns and four rows around the quadrant
boundaries (``doc/floorplan.rst``). On the four seeds with the gutter
(``runs/2026-12-23-pnr-gutter``, design of 9700e8e) every clock meets hold
under these figures. The least clk_core slack is 0.077 to 0.087 ns, on paths
between spines of one quadrant (325 ps assumed); paths between quadrants
keep 0.102 to 0.123 ns, and 0.602 to 0.623 ns without the skew term. The
least slack of clk_core without any skew term is 0.317 ns, so the image
holds wherever the skew between two of its registers is below 317 ps, and
between quadrants below about 600 ps.

Three kinds of figure come from the Project Trellis timing database for speed
grade 8 instead of the SDF. An IDDRX2F word output is taken 353 ps after its
clock, because nextpnr gives every IOLOGIC output a generic 500 ps. A LUT RAM
output is taken to change 706 ps after its write clock, for which nextpnr has
no arc. The carry arcs of the upper half of every CCU2 are put back as
nextpnr's own database import splits them (FCI to FCO 0 ps, FCI to F 207 ps
at least). nextpnr-ecp5 writes the SDF of a reloaded design with the lower
half's figures on both halves, and without the correction the longest paths
differ from nextpnr's by up to 0.26 ns.

I/O gearing
~~~~~~~~~~~

The model reaches the fabric side of the gearing. Transmit words enter each
ODDRX2F on clk_tx and receive words leave each IDDRX2F on clk_rx, and both
are checked like any other register path. The transfer inside each gearing
cell between its edge clock and its word clock is not in the SDF, and nextpnr
times neither tree, so it is budgeted here.

On receive, the word clock is the CLKDIVF output of the port's own edge clock
and reaches the IDDRX2F through the primary tree. This is the arrangement the
gearing is built for, and its internal transfer is taken as met (a). It is not
checked.

On transmit, the word clock is CLKOS of the PLL on the primary tree, and the
edge clock is CLKOP through an ECLKSYNCB, bridged for banks 7 and 3. The
ODDRX2F needs its word clock edge in a fixed phase to its edge clock at every
transmit bank. That phase is set by the CLKOS phase parameters and by the
insertion delays of both trees, which no tool of the flow reports, so the
hold and setup of this transfer are not checked (see Transmit gearing).
