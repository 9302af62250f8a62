# ---------------------------------------------------------------------------
# block_place.py : fix multiplier and block RAM groups
# ---------------------------------------------------------------------------
import os
import sys

# nextpnr runs this file as a script, so its folder is not on the path
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
from block_floorplan import assign, assign_memories, dsp_blocks, memory_sites  # noqa: E402

groups_path = os.environ.get("BLOCK_GROUPS", "block_groups.tsv")
groups = {"MULT18X18D": {}, "DP16KD": {}}
centres = {}
with open(groups_path) as handle:
    for text in handle:
        kind, key, x, y, weight, members = text.rstrip("\n").split("\t")
        groups[kind][key] = members.split(",")
        centres[key] = ((float(x), float(y)), int(weight))

cells = {}
bels = {"MULT18X18D": [], "DP16KD": []}
for name, cell in ctx.cells:
    if cell.type in bels:
        cells[name] = cell
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in bels:
        bels[kind].append(str(bel))

binding = {}
for kind in sorted(groups):
    if not groups[kind]:
        continue
    listed = {name for members in groups[kind].values() for name in members}
    present = {name for name, cell in cells.items() if cell.type == kind}
    if not listed <= present or (kind == "MULT18X18D" and listed != present):
        raise RuntimeError("block_place: %s lists %d of type %s, the design has %d (%d differ)"
                           % (groups_path, len(listed), kind, len(present), len(listed ^ present)))
    if kind == "MULT18X18D":
        binding.update(assign(groups[kind], centres, dsp_blocks(bels[kind])))
    else:
        binding.update(assign_memories(groups[kind], centres, memory_sites(bels[kind])))

# Fixed like a LOC, so that neither the placer nor its refinement moves them
for name, bel in sorted(binding.items()):
    ctx.bindBel(bel, cells[name], STRENGTH_USER)
for kind in sorted(groups):
    rows = {}
    for name, bel in binding.items():
        if cells[name].type == kind:
            row = bel.split("/")[1]
            rows[row] = rows.get(row, 0) + 1
    print("block_place: %s %d in %d groups fixed, per row %s"
          % (kind, sum(rows.values()), len(groups[kind]), ", ".join("%s %d" % item for item in sorted(rows.items()))))
