Floorplan
=========

The image is placed by nextpnr-ecp5 without region constraints. The pins fix
the ends of each port: port 0 enters and leaves on bank 7 (upper left),
port 1 on bank 6 (lower left) and port 2 on bank 3 (lower right), and the PLL
sits in the upper-left corner. The placer then spreads each port's lanes,
multi-lane layer and link layer from its bank towards the crossbar, which
settles near the centre of the die, between the three link layers.

Placement of the committed seed
-------------------------------

The figures below are from ``scripts/floorplan_report.py`` on the routed
netlist of seed 1 of commit 9ddc534 (``runs/2026-12-22-pnr-full-7``, with the
placement picture). Coordinates are tiles of the 127 by 94 grid, x to the
right and y downwards. The box spans the 5th to the 95th percentile of a
unit's cells, so that a few stray cells do not stretch it. Cells are given to
a unit by their names, which synthesis derives from nets, so a few hundred
cells of each unit are counted under another or under "other".

==================== ====== =========== =========== ========
Unit                 Cells  x           y           Centre
==================== ====== =========== =========== ========
Lanes, port 0        9,299  3 to 40     3 to 30     21, 16
Lanes, port 1        10,421 3 to 62     26 to 92    25, 73
Lanes, port 2        9,340  63 to 123   63 to 93    97, 81
Multi-lane, port 0   3,129  13 to 77    7 to 24     41, 16
Multi-lane, port 1   3,074  10 to 34    67 to 87    23, 79
Multi-lane, port 2   3,011  81 to 119   68 to 87    105, 81
Link layer, port 0   10,076 46 to 123   3 to 32     99, 17
Link layer, port 1   10,029 4 to 57     36 to 77    31, 58
Link layer, port 2   10,123 55 to 122   38 to 89    92, 56
Self-test, port 0    1,472  71 to 90    18 to 31    81, 26
Self-test, port 1    1,482  21 to 54    33 to 59    33, 42
Self-test, port 2    1,508  59 to 116   35 to 53    75, 46
Crossbar             9,550  57 to 103   31 to 76    85, 49
Register file        4,572  44 to 76    3 to 51     58, 20
SPI slave            440    42 to 55    24 to 36    46, 30
Supervisor           1,716  29 to 68    30 to 81    46, 59
Clock block          675    4 to 122    30 to 50    45, 40
==================== ====== =========== =========== ========

Paths across the die
--------------------

The crossbar's own connections are short. From each link layer to the
crossbar the mean driver-to-sink distance is 8.7 to 11.7 tiles, and from the
self-test units 6.0 to 11.7, because the crossbar sits between the three
link layers. The longest connections are those from each multi-lane layer
to its link layer, 22.9 to 26.4 tiles on average and up to 85, because the
multi-lane layer stays near its bank while the link layer is pulled towards
the crossbar. Those paths are registered at both ends and carry no logic
between the two units, so their length costs routing delay only.

============================ ============ ====== ===== =====
From                         To           Arcs   Mean  Max
============================ ============ ====== ===== =====
Multi-lane, port 0           Link, port 0 791    26.4  85
Multi-lane, port 1           Link, port 1 923    22.9  65
Multi-lane, port 2           Link, port 2 549    26.3  65
Link, port 0                 Crossbar     475    8.7   58
Link, port 1                 Crossbar     469    11.7  39
Link, port 2                 Crossbar     476    8.9   37
Self-test, port 0            Crossbar     111    9.9   46
Self-test, port 1            Crossbar     105    11.7  65
Self-test, port 2            Crossbar     111    6.0   17
============================ ============ ====== ===== =====

Region constraints
------------------

None are used. The worst clk_core paths of ``runs/2026-12-22-pnr-full-8``
are 80 to 88% routing, and its seed 3 splits the crossbar and port 0's link
layer across the die, so boxes that keep each port's multi-lane and link
layers near its bank and the crossbar between them were tried
(``syn/floorplan.py``, switched on by ``PNR_FLOORPLAN`` in ``syn/pnr.sh``;
``runs/2026-12-22-pnr-floorplan``). nextpnr-ecp5 reads no region constraint
from the LPF, so the boxes are set through its Python interface before
placement.

The boxes made the image harder to route. On four seeds with the static
placer and two with the analytic (heap) placer, the router's overused wires
rose again after 9 to 13 iterations, to 12,600 to 32,700 against about 1,100
without regions at iteration 9, and the wire count grew to 1.19 million
against 1.08 million. Under the static placer the estimate of clk_rx[0]
fell to 84 to 99 MHz, because port 0's box pulled its multi-lane layer away
from its lanes. The logic is about 77% full, and boxes raise the local
density further; the crossbar's box also overlaps all three port boxes.
The runs were stopped in routing. The switches stay in the script, off by
default.
