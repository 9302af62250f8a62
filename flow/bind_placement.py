# ---------------------------------------------------------------------------
# bind_placement.py : bind every cell to a dumped placement
# ---------------------------------------------------------------------------
import os

path = os.environ.get("BIND_PLACEMENT", "placement.tsv")
placed = {}
with open(path) as handle:
    for text in handle:
        name, kind, bel = text.rstrip("\n").split("\t")
        placed[name] = bel

# Run with --no-place, so that routing starts from the dumped placement
bound = 0
missing = []
for name, cell in ctx.cells:
    if cell.bel is not None:
        continue
    bel = placed.get(name)
    if bel is None:
        missing.append(name)
        continue
    ctx.bindBel(bel, cell, STRENGTH_USER)
    bound += 1

if missing:
    raise RuntimeError("bind_placement: %d cells are not in %s, first %s" % (len(missing), path, missing[0]))
print("bind_placement: bound %d of %d listed cells from %s" % (bound, len(placed), path))
