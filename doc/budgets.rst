Interface timing budgets
========================

The timer checks one clock at a time inside the device and knows nothing of
the pins, so the budgets below are worked by hand. Figures marked (a) are
assumed: no data-sheet value or measurement for them was available to the
project. They are replaced when one is.


Lane capture window
-------------------

A lane is 600 Mb/s, so one unit interval (UI) is 1,667 ps. The partner
forwards a clock that is edge aligned with its data, and the receiver delays
each lane's data with its own DELAYF until the edge-clock edge sits in the
middle of the eye. Training removes every static offset between a lane and the
clock, including the edge-clock insertion delay and the board routing of that
lane, as long as the offset is covered by the tap range.

===================================================== ==========
Item                                                  ps
===================================================== ==========
Unit interval                                         1,667
Partner output skew and duty-cycle distortion (a)     -150
PLL and forwarded-clock jitter, peak to peak (a)      -100
Inter-symbol interference on the harness (a)          -250
IDDRX2F setup plus hold window (a)                    -120
Tap quantisation, half of one 25 ps step (a)          -13
Drift of delay with temperature and voltage after     -200
training (a)
Remaining eye                                         834
===================================================== ==========

The sampling point therefore has about 417 ps of margin on each side. The
128 taps of 25 ps (a) span 3.2 ns, almost two UI, so every static offset can be
brought to the centre of an eye. Training needs a run of at least 8 error-free
taps (200 ps) and takes its centre, and a lane whose eye is narrower than that
fails training and is reported.

The behavioural DELAYF and IDDRX2F of the testbench use the 25 ps step and a
60 ps setup and 60 ps hold window, so a tap outside the eye gives bit errors in
simulation.


Lane-to-lane skew
-----------------

Harness length differences and a lane's independent restart leave up to
16 symbol times (26.7 ns) between the lanes of a port. Training aligns each
lane within its own UI. Word alignment (the comma in byte 0) takes up whole
symbols, and the deskew FIFO of each lane takes up whole words. The depth of
the deskew FIFO is derived in the specification (23 words needed, 512
provided).


Transmit gearing
----------------

clk_tx (PLL CLKOS, 150 MHz) clocks the ODDRX2F of every transmit lane together
with eclk_tx (CLKOP, 300 MHz) through the edge clock of its bank. The two must
keep the phase relation that the ODDRX2F gearing expects at every transmit
bank, including bank 3, which takes the edge clock through the left bridge.
The CLKOS phase is a parameter of the clock block (CLKOS_CPHASE and
CLKOS_FPHASE). Its value is set from the routed insertion delays of clk_tx and
of the three edge clocks once the full place and route reports them, and is
open until then.


SPI
---

The SPI slave samples SCK, CS_N and MOSI with two flip-flops each in clk_osc
(40 ns period) and detects edges one flip-flop later.

===================================================== ==========
Item                                                  ns
===================================================== ==========
SCK period at 5 MHz                                   200
Delay from an SCK edge to its detection, worst        80
Shortest SCK level for a sure detection               80
MOSI setup before SCK rise needed at the pin          0
MISO change after the detected SCK rise (a)           120
MISO valid before the next SCK rise                   80
Master setup time (a)                                 10
Margin on MISO                                        70
===================================================== ==========

MISO changes after the slave has seen the rising edge on which the master
sampled the previous bit, so it is stable for the next rising edge. A faster
SCK than 5 MHz breaks the 80 ns minimum level and is not supported.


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
recorded with it in runs/.
