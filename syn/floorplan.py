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

# Box sets. "ffgutter4", the one in use, has no port region and keeps only
# the flip-flop gutter below. "halves" keeps each link layer in the half of
# the die on its bank's side (port 0 upper, port 1 lower, port 2 right), with
# the other units free; "halves_ffgutter4" adds the gutter, and
# "halves_gutter2" has a narrower gutter for all logic cells. "boxes" keeps
# each port's link, multi-lane and self-test units near its bank and the
# crossbar between them. With the logic of broadcast every set with a port
# region stalls in legalisation. PNR_REGIONS picks another set for
# exploratory runs.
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
# Gutters: bels of the listed cell types on the listed columns and rows are
# left out of every region, and every cell of those types is given a region,
# so that no two such cells sit on tiles either side of a boundary between
# quadrants of the primary clock (columns 67 and 68, rows 46 and 47 on the
# LFE5U-85F). Two registers there are a short route apart on clock trees
# that divide at the centre of the die (doc/budgets.rst, Hold time).
# Flip-flops outside a gutter of four columns and four rows are at least
# five tiles apart across a boundary, so a path between them needs more
# routing than between neighbours. The hold check of each routed seed still
# decides.
SETS["halves_gutter2"] = dict(SETS["halves"])
SETS["halves_ffgutter4"] = dict(SETS["halves"])
SETS["ffgutter4"] = {}
SETS["upper2_ffgutter4"] = dict(SETS["halves"])
SETS["upper2_ffgutter4"]["port2"] = (63, 0, 126, 60, ["g_port[2].link."])
SETS["halves01_ffgutter4"] = {k: v for k, v in SETS["halves"].items() if k != "port2"}
GUTTERS = {
    "halves_gutter2": ((67, 68), (46, 47), ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")),
    "halves_ffgutter4": ((66, 67, 68, 69), (45, 46, 47, 48), ("TRELLIS_FF",)),
    "ffgutter4": ((66, 67, 68, 69), (45, 46, 47, 48), ("TRELLIS_FF",)),
    "upper2_ffgutter4": ((66, 67, 68, 69), (45, 46, 47, 48), ("TRELLIS_FF",)),
    "halves01_ffgutter4": ((66, 67, 68, 69), (45, 46, 47, 48), ("TRELLIS_FF",)),
}
CHOICE = os.environ.get("PNR_REGIONS", "ffgutter4")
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

gutter = GUTTERS.get(CHOICE)
if gutter:
    columns, rows, types = gutter
    REGIONS = dict(REGIONS)
    REGIONS["fabric"] = (0, 0, 10000, 10000, [])
    members["fabric"] = []
    given = set(cell_name for name in members for cell_name, cell_type in members[name])
    for cell_name, cell in ctx.cells:
        if cell.type in types and cell_name not in given:
            members["fabric"].append((cell_name, cell.type))
    sites["fabric"] = {t: 0 for t in COUNTED}
    for name in REGIONS:
        # an empty box; the bels are added one by one below
        ctx.createRectangularRegion(name, 1, 1, 0, 0)
    kept = {name: 0 for name in REGIONS}
    for bel in ctx.getBels():
        bel_type = ctx.getBelType(bel)
        loc = ctx.getBelLocation(bel)
        if bel_type in types and (loc.x in columns or loc.y in rows):
            continue
        for name, (x0, y0, x1, y1, prefixes) in REGIONS.items():
            if name == "fabric":
                if bel_type in types:
                    ctx.addBelToRegion(name, bel)
                    kept[name] += 1
            elif x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                ctx.addBelToRegion(name, bel)
                kept[name] += 1
    for name in REGIONS:
        print("floorplan: region %s holds %d cells on %d bels, gutter columns %s rows %s for %s" %
              (name, len(members[name]), kept[name], columns, rows, "/".join(types)))
        for bel_type in COUNTED:
            used = sum(1 for cell_name, cell_type in members[name] if cell_type == bel_type)
            if used > sites[name][bel_type]:
                raise RuntimeError("floorplan: region %s needs %d %s sites and has %d" %
                                   (name, used, bel_type, sites[name][bel_type]))
        for cell_name, cell_type in members[name]:
            ctx.constrainCellToRegion(cell_name, name)
    REGIONS = {}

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
