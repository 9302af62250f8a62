# ---------------------------------------------------------------------------
# dump_placement.py : write every placed cell's bel before routing
# ---------------------------------------------------------------------------
import os

path = os.environ.get("PLACEMENT_DUMP", "placement.tsv")
with open(path, "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            out.write("%s\t%s\t%s\n" % (name, cell.type, cell.bel))
print("dump_placement: wrote %s" % path)
