# ---------------------------------------------------------------------------
# bridge_place.py : clocks and far-apart regions for the bridge run
# ---------------------------------------------------------------------------
# The controller core is kept in the top right corner, beside the SDRAM
# banks, and the movers on the left beside the input link, as the whole
# engine places them. Only registers and RAMs are constrained, because a
# LUT is named after one of its nets, which may belong to the other unit,
# and a LUT packed with a register of the other region cannot be placed.
#
# A register is assigned by the RTL file named in its src attribute, because
# Yosys can name a register of one unit after a net of the other. Cells of
# files both units use (the reset fanouts) and RAMs whose src names only the
# mapping library keep their instance path, so the name prefix decides for
# those.
import os

ctx.addClock("clk", 166)
ctx.addClock("clk_read_a", 166)
ctx.addClock("clk_read_b", 166)
ctx.addClock("core_clk", 120)

KINDS = ("TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD")

CONTROLLER_FILES = ("sdram_", "tile_addr")
MOVER_FILES      = ("mem_", "cdc_", "gray_decode", "secded_")

# Logic tiles of the LFE5U-85F span x 2 to 124 and y 2 to 93
regions = {
    "controller": ("core.", 88, 2, 124, 40),
    "movers":     ("movers.", 2, 16, 62, 93),
}


def unit_of(cell_name, cell):
    sources = []
    if "src" in cell.attrs:
        sources = [os.path.basename(entry) for entry in str(cell.attrs["src"]).split("|")]
    for source in sources:
        if source.startswith("mem_bridge_ooc"):
            continue
        if source.startswith(CONTROLLER_FILES):
            return "controller"
        if source.startswith(MOVER_FILES):
            return "movers"
    for name, (prefix, _, _, _, _) in regions.items():
        if cell_name.startswith(prefix):
            return name
    return None


counts = {name: 0 for name in regions}
renamed = 0
for name, (prefix, x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

for cell_name, cell in ctx.cells:
    if cell.type not in KINDS:
        continue
    unit = unit_of(cell_name, cell)
    if unit is None:
        continue
    ctx.constrainCellToRegion(cell_name, unit)
    counts[unit] += 1
    if not cell_name.startswith(regions[unit][0]):
        renamed += 1

for name, (prefix, x0, y0, x1, y1) in regions.items():
    print("bridge_place: %-10s x %3d..%3d y %3d..%3d, %6d cells" % (name, x0, x1, y0, y1, counts[name]))
    if counts[name] == 0:
        raise RuntimeError("bridge_place: region %s matched no cell" % name)
print("bridge_place: %d cells placed by source against their name prefix" % renamed)
