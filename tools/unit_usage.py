#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_usage.py : synthesized logic per unit against estimates
# ---------------------------------------------------------------------------
import argparse
import json
import sys
from collections import Counter

# Primitives that synth_ecp5 leaves in the engine netlist
PRIMITIVES = {
    "LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D",
    "TRELLIS_IO", "ODDRX1F", "ODDRX2F", "IDDRX1F", "IDDRX2F", "DELAYG",
    "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "PFUMX", "L6MUX21",
    "IFS1P3DX", "IFS1P3BX", "IFS1P3IX", "IFS1P3JX",
    "OFS1P3DX", "OFS1P3BX", "OFS1P3IX", "OFS1P3JX",
}
IGNORED = {"$scopeinfo"}

# Lines of the requirements' unit table and the instance paths of each
UNITS = [
    ("Input link receiver, deframer, CRC", 1500, 4, 0,
     ("link", "link_phy", "link_monitor")),
    ("SDRAM controller, tiled addressing", 3600, 8, 0,
     ("sdram",)),
    ("Transpose tile buffers", 2400, 24, 0,
     ("movers",)),
    ("4,096-point streaming FFT/IFFT", 24000, 48, 80,
     ("pass12.u_range", "pass12.u_azimuth", "pass12.u_inverse", "pass3.u_transform")),
    ("Phase generator and applier", 6400, 20, 24,
     ("pass12.u_phase_rd", "pass12.u_phase_2d")),
    ("Output formatter and link transmitter", 1500, 4, 0,
     ("formatter", "transmitter", "lout_clock", "lout_start")),
    ("Triplicated sequencer, registers, scrubber", 5400, 0, 0,
     ("sequencer", "registers", "scrub")),
]


def lut_equivalent(count):
    # A carry cell fills two LUT sites, and a 16x4 RAM three slices of a tile
    # (two for the bits, one for the write port)
    return count["LUT4"] + 2 * count["CCU2C"] + 6 * count["TRELLIS_DPR16X4"]


def module_totals(modules):
    totals = {}

    def walk(name, stack):
        if name in totals:
            return totals[name]
        if name in stack:
            raise ValueError("recursive module %s" % name)
        count = Counter()
        for cell, body in modules[name]["cells"].items():
            kind = body["type"]
            if kind in IGNORED:
                continue
            if kind in PRIMITIVES:
                count[kind] += 1
            elif kind in modules and modules[kind]["cells"]:
                count += walk(kind, stack | {name})
            else:
                raise ValueError("cell %s of %s has unknown type %s" % (cell, name, kind))
        totals[name] = count
        return count

    return walk


def owner(path, units):
    best = None
    for index, (_, _, _, _, prefixes) in enumerate(units):
        for prefix in prefixes:
            if path == prefix or path.startswith(prefix + "."):
                if best is None or len(prefix) > best[1]:
                    best = (index, len(prefix))
    return None if best is None else best[0]


def usage(netlist, top="engine_top"):
    modules = netlist["modules"]
    if top not in modules:
        raise ValueError("top module %s is missing" % top)
    walk = module_totals(modules)
    per_unit = [Counter() for _ in UNITS]
    other = Counter()
    seen = [False] * len(UNITS)
    for cell, body in modules[top]["cells"].items():
        kind = body["type"]
        if kind in IGNORED:
            continue
        path = cell.lstrip("\\")
        if kind in PRIMITIVES:
            count = Counter({kind: 1})
        elif kind in modules:
            count = walk(kind, frozenset())
        else:
            raise ValueError("cell %s has unknown type %s" % (cell, kind))
        index = owner(path, UNITS)
        if index is None:
            other += count
        else:
            per_unit[index] += count
            seen[index] = True
    missing = [UNITS[i][0] for i, hit in enumerate(seen) if not hit]
    if missing:
        raise ValueError("no cell found for: %s" % "; ".join(missing))
    return per_unit, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized engine JSON")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        netlist = json.load(handle)
    try:
        per_unit, other = usage(netlist)
    except ValueError as error:
        print("unit_usage: %s" % error)
        return 1

    print("%-46s %8s %8s %7s %5s %5s %5s %5s" %
          ("Unit", "LUT eq.", "LUT est", "FF", "EBR", "est", "MULT", "est"))
    total = Counter()
    for (name, luts, ebr, mult, _), count in zip(UNITS, per_unit):
        total += count
        print("%-46s %8d %8d %7d %5d %5d %5d %5d" %
              (name, lut_equivalent(count), luts, count["TRELLIS_FF"],
               count["DP16KD"], ebr, count["MULT18X18D"], mult))
    total += other
    print("%-46s %8d %8s %7d %5d %5s %5d %5s" %
          ("Other", lut_equivalent(other), "-", other["TRELLIS_FF"],
           other["DP16KD"], "-", other["MULT18X18D"], "-"))
    print("%-46s %8d %8d %7d %5d %5d %5d %5d" %
          ("Total", lut_equivalent(total), sum(u[1] for u in UNITS),
           total["TRELLIS_FF"], total["DP16KD"], sum(u[2] for u in UNITS),
           total["MULT18X18D"], sum(u[3] for u in UNITS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
