# ---------------------------------------------------------------------------
# place_lin_link.py : staging block RAMs on one row of EBR sites
# ---------------------------------------------------------------------------
# The static placer of this nextpnr release can stall with part of the
# DP16KD cells stacked on one site. The sixteen staging RAMs are therefore
# placed by hand, four per line slot, along the EBR row at Y46.
SITES = [
    "X46/Y46/EBR3", "X49/Y46/EBR0", "X51/Y46/EBR1", "X53/Y46/EBR2",
    "X55/Y46/EBR3", "X58/Y46/EBR0", "X60/Y46/EBR1", "X62/Y46/EBR2",
    "X64/Y46/EBR3", "X69/Y46/EBR0", "X71/Y46/EBR1", "X73/Y46/EBR2",
    "X75/Y46/EBR3", "X78/Y46/EBR0", "X80/Y46/EBR1", "X82/Y46/EBR2",
]

rams = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        rams.append(name)
rams.sort()
if len(rams) > len(SITES):
    raise RuntimeError(f"{len(rams)} block RAMs, {len(SITES)} sites listed")
for name, site in zip(rams, SITES):
    ctx.cells[name].setAttr("BEL", site)
