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
netlist of seed 1 with the regions and the flip-flop gutter, on the design of
9700e8e (``runs/2026-12-23-pnr-gutter``, with the placement picture), which
was then the committed seed. Since ff52c63 the committed seed is 4, with the
same regions and gutter; its placement picture is in
``runs/2026-12-23-turn``, and the report below has not been run on it.
Coordinates are tiles of the 127 by 94 grid, x to the right and y downwards.
The box spans the 5th to the 95th percentile of a unit's cells, so that a
few stray cells do not stretch it. Cells are given to a unit by their
names, which synthesis derives from nets, so a few hundred cells of each
unit are counted under another or under "other".

==================== ====== =========== =========== ========
Unit                 Cells  x           y           Centre
==================== ====== =========== =========== ========
Lanes, port 0        9,385  3 to 27     3 to 49     13, 24
Lanes, port 1        9,185  2 to 27     52 to 91    13, 71
Lanes, port 2        10,143 36 to 123   36 to 91    99, 70
Multi-lane, port 0   3,222  11 to 38    6 to 28     24, 19
Multi-lane, port 1   3,111  13 to 39    65 to 91    29, 76
Multi-lane, port 2   3,181  102 to 122  48 to 81    113, 67
Link layer, port 0   10,137 36 to 89    3 to 29     64, 14
Link layer, port 1   10,291 31 to 94    56 to 93    63, 83
Link layer, port 2   10,199 74 to 123   4 to 47     108, 24
Self-test, port 0    1,237  48 to 73    18 to 33    58, 27
Self-test, port 1    1,491  44 to 73    67 to 75    58, 71
Self-test, port 2    1,648  52 to 105   28 to 50    86, 38
Crossbar             12,655 57 to 103   24 to 76    81, 49
Register file        4,569  27 to 63    28 to 56    43, 42
SPI slave            449    41 to 57    35 to 43    51, 40
Supervisor           2,394  19 to 86    43 to 65    39, 56
Clock block          252    2 to 117    44 to 53    30, 49
==================== ====== =========== =========== ========

Paths across the die
--------------------

The crossbar sits between the three link layers, so the connections from
each link layer to it average 11.3 to 14.8 tiles, and from the self-test
units 5.0 to 10.5. The longest connections are those from each multi-lane
layer to its link layer, 17.8 to 28.6 tiles on average and up to 107,
because the multi-lane layer stays near its bank while the link layer is
pulled towards the crossbar. Those paths are registered at both ends and
carry no logic between the two units, so their length costs routing delay
only. Port 2's link layer sits in the upper right, above its lanes, because
the lower right holds port 2's lanes and the lower half is port 1's box as
well.

============================ ============ ====== ===== =====
From                         To           Arcs   Mean  Max
============================ ============ ====== ===== =====
Multi-lane, port 0           Link, port 0 1,002  17.8  63
Multi-lane, port 1           Link, port 1 789    23.3  70
Multi-lane, port 2           Link, port 2 1,099  28.6  107
Link, port 0                 Crossbar     1,857  12.2  52
Link, port 1                 Crossbar     1,772  11.3  64
Link, port 2                 Crossbar     1,772  14.8  74
Self-test, port 0            Crossbar     194    5.0   30
Self-test, port 1            Crossbar     111    10.5  48
Self-test, port 2            Crossbar     300    6.0   27
============================ ============ ====== ===== =====

The worst clk_core paths of the four seeds are 80 to 85% routing. On seed 1
it runs from the supervisor's reload state to the register file's trace
read; on seeds 2 and 4 from port 0's link transmit replay state to the
enable of its read pointer, 25 to 40 tiles away; on seed 3 from port 0's link
receive reset, one net of 5.56 ns, into its transmit table data.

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
fabric       the whole die              every other flip-flop
============ ========================== ======================

Every region leaves out the flip-flop sites of columns 66 to 69 and rows 45
to 48, the gutter, which straddles the boundaries between the four quadrants
of the primary clock (columns 67 and 68, rows 46 and 47 in the Trellis
database). The set is ``halves_ffgutter4``.

Why: without regions, the committed seed placed the link layer of port 0 at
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
