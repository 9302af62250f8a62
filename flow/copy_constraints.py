# ---------------------------------------------------------------------------
# copy_constraints.py : constrain control copies to their regions
# ---------------------------------------------------------------------------
import collections
import os
import sys

# nextpnr runs this file as a script, so its folder is not on the path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from copy_owner import control_owners, read_bands  # noqa: E402

SLICE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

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
