# ---------------------------------------------------------------------------
# copy_constraints.py : constrain control copies to their regions
# ---------------------------------------------------------------------------
import collections
import os
import re

CONTROL = re.compile(r"^((?:.*\.)?)(?:copy|lane)\[([012])\]\.")
SLICE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def param(cell, key):
    return str(cell.params[key]) if key in cell.params else ""


def net_name(cell, port):
    if port in cell.ports:
        net = cell.ports[port].net
        if net is not None:
            return net.name
    return ""


# Regions of an earlier placement of the same netlist
regions_path = os.environ.get("COPY_BANDS", "bands.tsv")
bands = {}
with open(regions_path) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise RuntimeError("copy_constraints: bad line in %s: %s" % (regions_path, line))
        bands[(fields[0], int(fields[1]))] = tuple(int(v) for v in fields[2:])
if not bands:
    raise RuntimeError("copy_constraints: no region in %s" % regions_path)

# Control copies and their clock domains
cells = {}
for name, cell in ctx.cells:
    if cell.type in SLICE_TYPES:
        cells[name] = cell

owner_group = {}
group_clocks = collections.defaultdict(collections.Counter)
for name, cell in cells.items():
    match = CONTROL.match(name)
    if match:
        owner_group[name] = (match.group(1), int(match.group(2)))
        if cell.type == "TRELLIS_FF":
            group_clocks[match.group(1)][net_name(cell, "CLK")] += 1
if not owner_group:
    raise RuntimeError("copy_constraints: no control copy cell in the design")
domain_of = {group: clocks.most_common(1)[0][0] for group, clocks in group_clocks.items()}
missing = {group for group, _ in owner_group.values()} - set(domain_of)
if missing:
    raise RuntimeError("copy_constraints: no clock found for %s" % ", ".join(sorted(missing)))
owner = {name: (domain_of[group], copy) for name, (group, copy) in owner_group.items()}

# A LUT that feeds a flip-flop on DI shares its slice position, so it
# follows the copy of that flip-flop, or none
for name, cell in cells.items():
    if cell.type == "TRELLIS_FF" and "DI" in cell.ports and cell.ports["DI"].net is not None:
        driver = cell.ports["DI"].net.driver.cell
        if driver is not None and driver.name in cells and \
                param(cells[driver.name], "MODE") != "CCU2":
            if name in owner:
                owner[driver.name] = owner[name]
            else:
                owner.pop(driver.name, None)

unknown = {key for key in owner.values()} - set(bands)
if unknown:
    raise RuntimeError("copy_constraints: no region for %s" % sorted(unknown))

# Regions
for (domain, copy), (x0, y0, x1, y1) in sorted(bands.items()):
    ctx.createRectangularRegion("copy_%s_%d" % (domain, copy), x0, y0, x1, y1)

counts = collections.Counter()
for name, key in sorted(owner.items()):
    ctx.constrainCellToRegion(name, "copy_%s_%d" % key)
    counts[key] += 1
for (domain, copy), count in sorted(counts.items()):
    print("copy_constraints: %-24s copy %d  %6d cells  X%d/Y%d to X%d/Y%d"
          % ((domain, copy, count) + bands[(domain, copy)]))
