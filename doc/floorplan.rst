Floorplan
=========

The pins fix the ends of each port: port 0 enters and leaves on bank 7
(upper left), port 1 on bank 6 (lower left) and port 2 on bank 3 (lower
right), and the PLL sits in the upper-left corner. One region constraint per
port keeps its link layer in the half of the die on its bank's side, and no
flip-flop is placed within two tiles of a boundary between the quadrants of
the primary clock (Region constraints, below). The placer spreads each port's lanes, multi-lane layer
and link layer from its bank towards the crossbar, which settles in the
centre of the die, between the three link layers.

Placement of the committed seed
-------------------------------

The figures below are from ``scripts/floorplan_report.py`` on the routed
netlist of seed 2, the committed seed, with the regions and the flip-flop
gutter, on the design of e706041 (``runs/2026-12-23-nr-rules-seeds``, with
the placement picture). Coordinates are tiles of the 127 by 94 grid, x to
the right and y downwards. The box spans the 5th to the 95th percentile of a
unit's cells, so that a few stray cells do not stretch it. Cells are given
to a unit by their names, which synthesis derives from nets, so a few
hundred cells of each unit are counted under another or under "other".

==================== ====== =========== =========== ========
Unit                 Cells  x           y           Centre
==================== ====== =========== =========== ========
Lanes, port 0        9,903  3 to 28     3 to 49     14, 25
Lanes, port 1        10,439 3 to 35     44 to 91    16, 69
Lanes, port 2        10,138 41 to 123   35 to 92    99, 69
Multi-lane, port 0   2,787  14 to 35    6 to 28     25, 18
Multi-lane, port 1   3,063  17 to 38    65 to 90    29, 76
Multi-lane, port 2   3,074  107 to 123  51 to 87    115, 69
Link layer, port 0   10,756 34 to 87    3 to 30     61, 15
Link layer, port 1   11,205 33 to 94    59 to 92    65, 83
Link layer, port 2   10,676 70 to 123   6 to 49     107, 26
Self-test, port 0    1,237  50 to 74    23 to 40    62, 32
Self-test, port 1    1,279  45 to 74    61 to 78    61, 73
Self-test, port 2    1,706  46 to 110   2 to 52     84, 24
Crossbar             11,946 57 to 101   24 to 69    81, 49
Register file        3,568  29 to 61    26 to 57    44, 41
SPI slave            447    23 to 54    37 to 50    40, 40
Supervisor           1,791  18 to 92    45 to 65    36, 57
Clock block          271    2 to 108    42 to 55    25, 50
==================== ====== =========== =========== ========

Paths across the die
--------------------

The crossbar sits between the three link layers, so the connections from
each link layer to it average 8.8 to 14.4 tiles, and from the self-test
units 4.4 to 5.6. The longest connections are those from each multi-lane
layer to its link layer, 19.9 to 31.8 tiles on average and up to 89,
because the multi-lane layer stays near its bank while the link layer is
pulled towards the crossbar. Those paths are registered at both ends and
carry no logic between the two units, so their length costs routing delay
only. Port 2's link layer sits in the upper right, above its lanes, because
the lower right holds port 2's lanes and the lower half is port 1's box as
well.

============================ ============ ====== ===== =====
From                         To           Arcs   Mean  Max
============================ ============ ====== ===== =====
Multi-lane, port 0           Link, port 0 640    31.8  81
Multi-lane, port 1           Link, port 1 771    19.9  59
Multi-lane, port 2           Link, port 2 779    31.4  89
Link, port 0                 Crossbar     1,974  8.8   67
Link, port 1                 Crossbar     1,283  14.4  75
Link, port 2                 Crossbar     1,952  12.0  56
Self-test, port 0            Crossbar     206    4.4   23
Self-test, port 1            Crossbar     212    4.5   46
Self-test, port 2            Crossbar     206    5.6   40
============================ ============ ====== ===== =====

The worst clk_core paths of the four seeds are 80 to 87% routing. On seeds
2 and 4 they run from port 1's link receive word register to its
sequence-error event, on seeds 1 and 3 around lane 8's initialisation and
loss-of-signal state. Until ff52c63 seed 4 was the committed seed; the
receiver change of e706041 moved its clk_core to 74.60 MHz, and seed 2
(80.53 MHz) took its place.

Region constraints
------------------

``syn/floorplan.py`` runs in nextpnr-ecp5 before placement (``--pre-place``
in ``syn/pnr.sh``), because nextpnr-ecp5 reads no region constraint from the
LPF. A cell is given to a region by the start of its name. It first counts
the block RAM sites of each region and stops with an error if a region has
fewer than its cells, since the legaliser would otherwise search without
end, and ``syn/pnr.sh`` fails if the script's lines are missing from the
log.

The set in use, ``ffgutter4``, has one region, ``fabric``, which holds every
flip-flop and spans the whole die but for the flip-flop sites of columns 66
to 69 and rows 45 to 48, the gutter. The gutter straddles the boundaries
between the four quadrants of the primary clock (columns 67 and 68, rows 46
and 47 in the Trellis database). ``syn/pnr.sh`` passes the set to the script
in ``PNR_REGIONS`` (Flow settings, below). With the logic of broadcast no set
with a port region legalises (Version 2.0, below).

Version 1.0 also kept each link layer on its bank's half of the die
(``halves_ffgutter4``):

============ ========================== ======================
Region       Tiles (x0, y0 to x1, y1)   Cells
============ ========================== ======================
port0        0, 0 to 126, 46            ``g_port[0].link.``
port1        0, 47 to 126, 93           ``g_port[1].link.``
port2        63, 0 to 126, 93           ``g_port[2].link.``
============ ========================== ======================

Why the halves in version 1.0: without regions, the committed seed placed the link layer of port 0 at
the bottom of the die and that of port 1 at the top, each on the other
port's side (``runs/2026-12-22-pnr-full-8``, seed 1), and clk_core missed
75 MHz on seeds 1, 2 and 4 (74.93, 74.79, 68.31 MHz). With these regions it
reaches 75.64, 78.83, 75.19 and 76.39 MHz on seeds 1 to 4, every other clock
meets on every seed, the routed wires fall from about 1.087 to 1.074 to 1.078
million, and rip-up converges on every seed
(``runs/2026-12-22-pnr-regions-halves``).

Why the gutter: with the half-die boxes alone, clk_core failed hold on
every seed by 0.091 to 0.094 ns (``runs/2026-12-22-pnr-regions-halves``).
Each failing path was a flip-flop driving another flip-flop's M pin on the
neighbouring tile across a quadrant boundary, where the clock trees divide
at the centre of the die and 500 ps of skew is assumed (``doc/budgets.rst``,
Clock tree model). Flip-flops outside the gutter are at least five tiles
apart across a boundary. With the gutter every clock meets setup and hold
and every crossing passes on all four seeds; clk_core reaches 83.76, 76.24,
77.06 and 77.23 MHz, and the least clk_core hold slack of a path between
quadrants is 0.102 to 0.123 ns. A gutter of two columns and two rows for
every logic cell (``halves_gutter2``) also met hold on all four seeds, with
clk_core down to 75.39 MHz (``runs/2026-12-23-pnr-gutter``). The gutter
makes a short route between quadrants unlikely but does not rule it out; the
hold check of each routed seed decides.

Tighter boxes were tried first (``PNR_REGIONS=boxes``): each port's link,
multi-lane and self-test units in a box near its bank and the crossbar in a
box between them. They made the image harder to route. On four seeds with
the static placer and two with the analytic (heap) placer, the router's
overused wires rose again after 9 to 13 iterations, to 12,600 to 32,700
against about 1,100 without regions at iteration 9, and the wire count grew
to 1.19 million. Under the static placer the estimate of clk_rx[0] fell to
84 to 99 MHz, because port 0's box pulled its multi-lane layer away from its
lanes. The logic is about 77% full, and the boxes raised the local density
further; the crossbar's box also overlapped all three port boxes
(``runs/2026-12-22-pnr-floorplan``).

Flow settings
-------------

Six environment variables of ``syn/pnr.sh`` decide the image. Each takes the
committed flow's value in ``syn/pnr.sh`` when it is not set, and
``bash syn/pnr.sh --settings`` prints the values in force. Other values are
for exploratory runs.

===================== =======================================================
Variable              Chooses
===================== =======================================================
``PNR_REGIONS``       the box set of ``syn/floorplan.py``
``PNR_FLOORPLAN``     the region script run before placement, or none
``PNR_PLACER``        the nextpnr placer
``PNR_RIPUP_LIMIT``   the router iterations after which timing-driven rip-up
                      is stopped and the seed is routed again without it
``PNR_RIPUP_DIVERGE`` the overused wires above which, after router iteration
                      40, timing-driven rip-up is taken as diverged and
                      stopped, and the seed is routed again without it
``PNR_PACK_ONLY``     1 stops after packing
===================== =======================================================

The committed limits are 300 iterations and 500 overused wires. On ad04aa2
the seeds whose rip-up converged or ran its 300 iterations had at most 102
overused wires after iteration 40, while the two that diverged passed 500
between iterations 90 and 125 and rose beyond 5,000 at one to two minutes an
iteration (``runs/2026-12-25-repair-layout``). Routing without rip-up
diverges on some of the same placements, so the bound stops it too, and the
seed then has no routed image and fails.

``make pnr`` and ``make pack`` run the script through the stage cache with
every setting named on its command line, so the stage hash covers them
together with the netlist, the pins, ``syn/pnr.sh`` and the versions of
nextpnr-ecp5 and ecppack, and for ``make pnr``
also ``syn/floorplan.py`` and a region script named in ``PNR_FLOORPLAN``. A
change of any of them routes the seed again. ``PNR_OUT`` and ``PNR_JSON``
only place the output and name the netlist, and the Makefile sets both. When
it starts, ``syn/pnr.sh`` removes every result of an earlier run from its
output folder, the stage's ``stamp`` and ``ok`` included, and writes the
settings to ``settings.txt``. The summary (``summary.txt``) repeats them on
its ``settings:`` line.

``scripts/pnr_settings.py`` compares that line with the committed values.
``make pnr`` runs it after the stage, so ``make seeds``, ``make crossings``
and ``make hold`` refuse an image made with other settings, and the closure
verdict of the release refuses a seed whose summary records other settings
or none. An exploratory run therefore writes to a folder of its own
(``PNR_OUT``) and never counts towards closure.

Version 2.0
-----------

With broadcast the logic fills 82% of the slice LUTs, and every box set with
a port region stalls in the static placer's strict legalisation: the
half-die set above, a smaller box for port 2 (``upper2_ffgutter4``) and
boxes for ports 0 and 1 only (``halves01_ffgutter4``). The analytic placer
stops with no room for port 1's link layer in its half. The flip-flop gutter
alone (``ffgutter4``) legalises and routes some seeds
(``runs/2026-12-24-bc-closure``), so it is the set in use. Boxes for the
three link layers that do not overlap (port 0 upper left, port 1 lower left,
port 2 right half) fail the analytic placer's legalisation too.

Without port regions the placer puts port 0's link layer at the bottom of
the die, about 58 rows from its multi-lane layer, and spreads port 2's link
receiver over 60 columns. With the gutter alone on ad04aa2, seed 4 meets
every clock but clk_core (74.49 MHz), whose worst path is 83% routing.
Seed 1 ends its 300 rip-up iterations unfinished and is routed again
without rip-up at 70.58 MHz, seed 2 diverges in rip-up and reaches
62.61 MHz without it, and seed 3 diverges with and without rip-up and has
no routed image (``runs/2026-12-25-repair-layout``,
``runs/2026-12-25-seeds-judged``). The worst clk_core path of seeds 2 and 4
is the same path of port 2's link receiver, from the received word to the
enables of the frame stage. Closure on the pins of version 1.0 is not
shown.
