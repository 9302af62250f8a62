# ---------------------------------------------------------------------------
# floorplan.py : regions of the triplicated copies (nextpnr pre-place)
# ---------------------------------------------------------------------------
import os
import re

plan = os.environ.get("FLOORPLAN",
                      os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.tsv"))
rows = []
with open(plan) as handle:
    for text in handle:
        text = text.split("#")[0].strip()
        if not text:
            continue
        name, pattern, x0, y0, x1, y1 = text.split("\t") if "\t" in text else text.split()
        rows.append((name, re.compile(pattern), int(x0), int(y0), int(x1), int(y1)))

for name, _, x0, y0, x1, y1 in rows:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name, *_ in rows}
for cell_name, cell in ctx.cells:
    for name, pattern, *_ in rows:
        if pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, count in counts.items():
    print("floorplan: %-24s %6d cells" % (name, count))
    if count == 0:
        raise RuntimeError("floorplan: region %s matched no cell" % name)
