# Region constraints of the whole image, run by nextpnr-ecp5 before placement
# (--pre-place, see syn/pnr.sh). Coordinates are tiles of the 127 by 94 grid,
# x to the right and y downwards, corners included. doc/floorplan.rst gives
# the reasons for each box.
#
# nextpnr-ecp5 reads no region from the LPF, so the boxes are set through its
# Python interface. A cell is given to a box by the start of its name, which
# synthesis takes from the hierarchy. Cells named after nets of another unit
# stay unconstrained.

import os

# Two sets of boxes. "halves", the one in use, keeps each link layer in the
# half of the die on its bank's side (port 0 upper, port 1 lower, port 2
# right), with the other units free. "boxes", tried first, keeps each port's
# link, multi-lane and self-test units near its bank and the crossbar between
# them; it routed worse. PNR_REGIONS picks another set for exploratory runs.
SETS = {
    "boxes": {
        "port0": (0, 0, 75, 47, ["g_port[0].link.", "g_port[0].multilane.", "g_port[0].selftest."]),
        "port1": (0, 40, 58, 93, ["g_port[1].link.", "g_port[1].multilane.", "g_port[1].selftest."]),
        "port2": (62, 44, 126, 93, ["g_port[2].link.", "g_port[2].multilane.", "g_port[2].selftest."]),
        "crossbar": (45, 20, 105, 70, ["switch_fabric."]),
    },
    "halves": {
        "port0": (0, 0, 126, 46, ["g_port[0].link."]),
        "port1": (0, 47, 126, 93, ["g_port[1].link."]),
        "port2": (63, 0, 126, 93, ["g_port[2].link."]),
    },
}
CHOICE = os.environ.get("PNR_REGIONS", "halves")
if CHOICE not in SETS:
    raise RuntimeError("floorplan: no box set %r" % CHOICE)
REGIONS = SETS[CHOICE]

# the legaliser searches without end for a cell that has no free site in its
# box, so block RAM sites are counted first
COUNTED = ["DP16KD"]

members = {name: [] for name in REGIONS}
for cell_name, cell in ctx.cells:
    for name, (x0, y0, x1, y1, prefixes) in REGIONS.items():
        if any(cell_name.startswith(p) for p in prefixes):
            members[name].append((cell_name, cell.type))
            break

sites = {name: {t: 0 for t in COUNTED} for name in REGIONS}
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    if bel_type not in COUNTED:
        continue
    loc = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1, prefixes) in REGIONS.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            sites[name][bel_type] += 1

for name, (x0, y0, x1, y1, prefixes) in REGIONS.items():
    if not members[name]:
        raise RuntimeError("floorplan: region %s matched no cell" % name)
    for bel_type in COUNTED:
        used = sum(1 for cell_name, cell_type in members[name] if cell_type == bel_type)
        print("floorplan: region %s holds %d cells, %d of %d %s sites" %
              (name, len(members[name]), used, sites[name][bel_type], bel_type))
        if used > sites[name][bel_type]:
            raise RuntimeError("floorplan: region %s needs %d %s sites and has %d" %
                               (name, used, bel_type, sites[name][bel_type]))
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell_name, cell_type in members[name]:
        ctx.constrainCellToRegion(cell_name, name)
