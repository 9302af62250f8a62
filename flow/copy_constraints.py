# ---------------------------------------------------------------------------
# copy_constraints.py : control copies bound or kept in their regions
# ---------------------------------------------------------------------------
import collections
import os
import re
import sys

# nextpnr runs this file as a script, so its folder is not on the path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from copy_owner import control_owners, param, read_bands  # noqa: E402

SLICE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
SITE = re.compile(r"^X(\d+)/Y(\d+)/SLICE[A-D]\.(?:K|FF)[01]$")

# Inputs that tie a cell to its driver in one packed cluster, and outputs
# of the wide LUTs
CLUSTER_PORTS = ("DI", "FCI", "F1", "FXA", "FXB")
WIDE_PORTS = ("F1", "FXA", "FXB", "OFX")

# Regions of an earlier placement of the same netlist
regions_path = os.environ.get("COPY_BANDS", "bands.tsv")
bands = read_bands(regions_path, "copy_constraints")
if not bands:
    raise RuntimeError("copy_constraints: no region in %s" % regions_path)

cells = {}
for name, cell in ctx.cells:
    if cell.type in SLICE_TYPES:
        cells[name] = cell
# Regions for each clock domain, or for each unit
scope = os.environ.get("COPY_SCOPE", "domain")
owner = control_owners(cells, "copy_constraints", scope)

unknown = {key for key in owner.values()} - set(bands)
if unknown:
    raise RuntimeError("copy_constraints: no region for %s" % sorted(unknown))

counts = collections.Counter(owner.values())
for (domain, copy), count in sorted(counts.items()):
    print("copy_constraints: %-24s copy %d  %6d cells  X%d/Y%d to X%d/Y%d"
          % ((domain, copy, count) + bands[(domain, copy)]))

# Regions, when no seed placement is given
seed_path = os.environ.get("COPY_SEED", "")
for (domain, copy), (x0, y0, x1, y1) in sorted(bands.items()) if not seed_path else ():
    ctx.createRectangularRegion("copy_%s_%d" % (domain, copy), x0, y0, x1, y1)
for name, key in sorted(owner.items()) if not seed_path else ():
    ctx.constrainCellToRegion(name, "copy_%s_%d" % key)

# Copies bound where a placement with the copies moved into their regions
# put them, in place of regions. Every flip-flop of a logic tile shares one
# clock and one set/reset net, and each copy has its own reset. The static
# placer's legaliser places the packed clusters of all other logic first
# and ignores regions until then, so in a small region it could leave no
# legal tile for a copy flip-flop, and its search did not end. Bound cells
# are fixed for the analytical phase, the legaliser and the refinement, and
# the pre-route moves bring back any that the legaliser ripped up.
if seed_path:
    seed_bels = {}
    with open(seed_path) as handle:
        for text in handle:
            fields = text.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise RuntimeError("copy_constraints: bad line in %s: %s" % (seed_path, text))
            seed_bels[fields[0]] = fields[2]

    # Packed clusters, joined through the dedicated inputs of their members
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, cell in cells.items():
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None or net.driver.cell.name not in cells:
                continue
            if port_name in CLUSTER_PORTS or net.driver.cell.type == "TRELLIS_RAMW":
                parent[root(name)] = root(net.driver.cell.name)
    clusters = collections.defaultdict(list)
    for name in cells:
        clusters[root(name)].append(name)

    def connected(cell, port):
        return port in cell.ports and cell.ports[port].net is not None

    # Whole clusters only, every member a cell of one copy. Wide LUTs and
    # distributed RAM are left to the placer, because the moves that made
    # the seed placement keep only flip-flop pairs and carry chains together.
    bound = outside = 0
    skipped = collections.Counter()
    placed = {}
    for group in sorted(clusters.values()):
        keys = {owner.get(name) for name in group}
        if None in keys:
            continue
        key = next(iter(keys))
        sites = [SITE.match(seed_bels.get(name, "")) for name in group]
        reason = None
        if len(keys) > 1:
            reason = "cluster of two copies"
        elif any(cells[name].type == "TRELLIS_RAMW" or param(cells[name], "MODE") == "DPRAM"
                 or any(connected(cells[name], port) for port in WIDE_PORTS) for name in group):
            reason = "wide LUT or RAM"
        elif not all(sites):
            reason = "not in the seed placement"
        elif not all(ctx.checkBelAvail(seed_bels[name]) for name in group):
            reason = "site taken"
        if reason:
            skipped[reason] += len(group)
            continue
        for name, site in zip(group, sites):
            ctx.bindBel(seed_bels[name], cells[name], STRENGTH_FIXED)
            placed[name] = group
            x0, y0, x1, y1 = bands[key]
            outside += not (x0 <= int(site.group(1)) <= x1 and y0 <= int(site.group(2)) <= y1)
        bound += len(group)

    # A tile that the bound cells alone make illegal is left to the placer
    tiles = collections.defaultdict(list)
    for name in placed:
        tiles[SITE.match(seed_bels[name]).group(1, 2)].append(name)
    for tile, names in sorted(tiles.items()):
        if ctx.isBelLocationValid(seed_bels[names[0]], False):
            continue
        for name in names:
            for other in placed[name]:
                if cells[other].bel is not None:
                    ctx.unbindBel(cells[other].bel)
                    bound -= 1
                    skipped["illegal tile"] += 1
    print("copy_constraints: %d copy cells bound from %s, %d of them outside their region, "
          "%d left to the placer (%s)"
          % (bound, seed_path, outside, sum(skipped.values()),
             ", ".join("%s %d" % item for item in sorted(skipped.items())) or "none"))
