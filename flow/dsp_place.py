# ---------------------------------------------------------------------------
# dsp_place.py : fix multiplier groups in whole DSP blocks
# ---------------------------------------------------------------------------
import os
import sys

# nextpnr runs this file as a script, so its folder is not on the path
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
from dsp_floorplan import assign, dsp_blocks  # noqa: E402

groups_path = os.environ.get("DSP_GROUPS", "dsp_groups.tsv")
groups = {}
centres = {}
with open(groups_path) as handle:
    for text in handle:
        key, x, y, weight, members = text.rstrip("\n").split("\t")
        groups[key] = members.split(",")
        centres[key] = ((float(x), float(y)), int(weight))

cells = {}
for name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        cells[name] = cell
listed = {name for members in groups.values() for name in members}
if listed != set(cells):
    raise RuntimeError("dsp_place: %s lists %d multipliers, the design has %d (%d differ)"
                       % (groups_path, len(listed), len(cells), len(listed ^ set(cells))))

bels = []
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "MULT18X18D":
        bels.append(str(bel))
binding = assign(groups, centres, dsp_blocks(bels))

# Fixed like a LOC, so that neither the placer nor its refinement moves them
for name, bel in sorted(binding.items()):
    ctx.bindBel(bel, cells[name], STRENGTH_USER)
rows = {}
for bel in binding.values():
    row = bel.split("/")[1]
    rows[row] = rows.get(row, 0) + 1
print("dsp_place: %d multipliers in %d groups fixed, per row %s"
      % (len(binding), len(groups), ", ".join("%s %d" % item for item in sorted(rows.items()))))
