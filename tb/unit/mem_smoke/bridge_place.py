# ---------------------------------------------------------------------------
# bridge_place.py : clocks and far-apart regions for the bridge run
# ---------------------------------------------------------------------------
# The controller core is kept in the top right corner, beside the SDRAM
# banks, and the movers on the left beside the input link, as the whole
# engine places them. Only registers and RAMs are constrained, because a
# LUT is named after one of its nets, which may belong to the other unit,
# and a LUT packed with a register of the other region cannot be placed.
ctx.addClock("clk", 166)
ctx.addClock("clk_read_a", 166)
ctx.addClock("clk_read_b", 166)
ctx.addClock("core_clk", 120)

KINDS = ("TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD")

# Logic tiles of the LFE5U-85F span x 2 to 124 and y 2 to 93
regions = [
    ("controller", "core.", 88, 2, 124, 40),
    ("movers", "movers.", 2, 16, 62, 93),
]

for name, prefix, x0, y0, x1, y1 in regions:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    count = 0
    for cell_name, cell in ctx.cells:
        if cell_name.startswith(prefix) and cell.type in KINDS:
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    print("bridge_place: %-10s x %3d..%3d y %3d..%3d, %6d cells" % (name, x0, x1, y0, y1, count))
    if count == 0:
        raise RuntimeError("bridge_place: region %s matched no cell" % name)
