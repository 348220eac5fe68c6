Floorplan
=========

The pins fix the ends of each port: port 0 enters and leaves on bank 7
(upper left), port 1 on bank 6 (lower left) and port 2 on bank 3 (lower
right), and the PLL sits in the upper-left corner. One region constraint per
port keeps its link layer in the half of the die on its bank's side (Region
constraints, below). The placer spreads each port's lanes, multi-lane layer
and link layer from its bank towards the crossbar, which settles in the
centre of the die, between the three link layers.

Placement of the committed seed
-------------------------------

The figures below are from ``scripts/floorplan_report.py`` on the routed
netlist of seed 1 with the regions, on the design of 9700e8e
(``runs/2026-12-22-pnr-regions-halves``, with the placement picture).
Coordinates are tiles of the 127 by 94 grid, x to the right and y downwards.
The box spans the 5th to the 95th percentile of a unit's cells, so that a
few stray cells do not stretch it. Cells are given to a unit by their
names, which synthesis derives from nets, so a few hundred cells of each
unit are counted under another or under "other".

==================== ====== =========== =========== ========
Unit                 Cells  x           y           Centre
==================== ====== =========== =========== ========
Lanes, port 0        9,385  2 to 26     3 to 48     13, 25
Lanes, port 1        9,185  3 to 28     54 to 92    14, 74
Lanes, port 2        10,143 51 to 123   52 to 92    101, 72
Multi-lane, port 0   3,222  12 to 44    6 to 29     24, 20
Multi-lane, port 1   3,111  16 to 38    67 to 92    30, 80
Multi-lane, port 2   3,181  103 to 120  55 to 84    111, 71
Link layer, port 0   10,137 33 to 92    3 to 38     63, 14
Link layer, port 1   10,291 41 to 93    60 to 92    70, 80
Link layer, port 2   10,199 74 to 123   6 to 52     109, 30
Self-test, port 0    1,237  47 to 82    12 to 37    59, 21
Self-test, port 1    1,491  44 to 82    54 to 79    62, 70
Self-test, port 2    1,648  41 to 119   3 to 49     95, 23
Crossbar             12,655 38 to 99    23 to 69    71, 41
Register file        4,569  29 to 67    40 to 64    46, 52
SPI slave            449    25 to 41    36 to 47    31, 41
Supervisor           2,394  16 to 95    43 to 65    46, 53
Clock block          252    2 to 96     41 to 52    24, 48
==================== ====== =========== =========== ========

Paths across the die
--------------------

The crossbar sits between the three link layers, so the connections from
each link layer to it average 9.8 to 11.6 tiles, and from the self-test
units 5.5 to 10.0. The longest connections are those from each multi-lane
layer to its link layer, 21.9 to 32.2 tiles on average and up to 102,
because the multi-lane layer stays near its bank while the link layer is
pulled towards the crossbar. Those paths are registered at both ends and
carry no logic between the two units, so their length costs routing delay
only. Port 2's link layer sits in the upper right, above its lanes, because
the lower right holds port 2's lanes and the lower half is port 1's box as
well.

============================ ============ ====== ===== =====
From                         To           Arcs   Mean  Max
============================ ============ ====== ===== =====
Multi-lane, port 0           Link, port 0 1,002  21.9  72
Multi-lane, port 1           Link, port 1 789    27.8  79
Multi-lane, port 2           Link, port 2 1,099  32.2  102
Link, port 0                 Crossbar     1,857  9.8   49
Link, port 1                 Crossbar     1,772  10.5  50
Link, port 2                 Crossbar     1,772  11.6  51
Self-test, port 0            Crossbar     194    5.6   34
Self-test, port 1            Crossbar     111    10.0  38
Self-test, port 2            Crossbar     300    5.5   36
============================ ============ ====== ===== =====

The worst clk_core paths of the four seeds are 83 to 86% routing. On seeds
1 and 2 it runs through the lane init of lane 8 (port 2), which is spread
from x 35 to 101 in the middle of the die; on seeds 3 and 4 it stays inside
one link layer.

Region constraints
------------------

``syn/floorplan.py`` runs in nextpnr-ecp5 before placement (``--pre-place``
in ``syn/pnr.sh``), because nextpnr-ecp5 reads no region constraint from the
LPF. A cell is given to a region by the start of its name. It first counts
the block RAM sites of each region and stops with an error if a region has
fewer than its cells, since the legaliser would otherwise search without
end, and ``syn/pnr.sh`` fails if the script's lines are missing from the
log.

============ ========================== ======================
Region       Tiles (x0, y0 to x1, y1)   Cells
============ ========================== ======================
port0        0, 0 to 126, 46            ``g_port[0].link.``
port1        0, 47 to 126, 93           ``g_port[1].link.``
port2        63, 0 to 126, 93           ``g_port[2].link.``
============ ========================== ======================

Why: without regions, the committed seed placed the link layer of port 0 at
the bottom of the die and that of port 1 at the top, each on the other
port's side (``runs/2026-12-22-pnr-full-8``, seed 1), and clk_core missed
75 MHz on seeds 1, 2 and 4 (74.93, 74.79, 68.31 MHz). With these regions it
reaches 75.64, 78.83, 75.19 and 76.39 MHz on seeds 1 to 4, every other clock
meets on every seed, the routed wires fall from about 1.087 to 1.074 to 1.078
million, and rip-up converges on every seed
(``runs/2026-12-22-pnr-regions-halves``).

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
