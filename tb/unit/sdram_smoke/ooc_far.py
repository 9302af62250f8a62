# ---------------------------------------------------------------------------
# ooc_far.py : copies and write queues apart, as in the engine
# ---------------------------------------------------------------------------
# nextpnr runs this file before packing. The regions follow the routed
# engine, where the three control copies lie in bands near the bottom right
# and the write queues and write data register near the top bank.

KINDS = ("TRELLIS_FF", "TRELLIS_DPR16X4")

regions = {
    "copy_0": (("control.copy[0].",), 60, 60, 78, 93),
    "copy_1": (("control.copy[1].",), 80, 60, 98, 93),
    "copy_2": (("control.copy[2].",), 100, 60, 118, 93),
    "queues": (("ingest_queue", "pass_queue", "write_data"), 30, 4, 56, 24),
}

counts = {name: 0 for name in regions}
for name, (prefixes, x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

for cell_name, cell in ctx.cells:
    if cell.type not in KINDS:
        continue
    for name, (prefixes, x0, y0, x1, y1) in regions.items():
        if cell_name.startswith(prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, (prefixes, x0, y0, x1, y1) in regions.items():
    print("ooc_far: %-7s x %3d..%3d y %3d..%3d, %5d cells" % (name, x0, x1, y0, y1, counts[name]))
    if counts[name] == 0:
        raise RuntimeError("ooc_far: region %s matched no cell" % name)
