#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# copy_drivers.py : distance of loose copy flip-flops from their drivers
# ---------------------------------------------------------------------------
import argparse
import collections
import json
import re
import sys

COPY = re.compile(r"(copy\[|lane\[|u_copy_|copy_)[012abc]")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def top_module(design):
    return next(module for module in design["modules"].values()
                if module.get("attributes", {}).get("top"))


def position(cell, name):
    match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    if not match:
        raise ValueError("cell %s has no placed BEL" % name)
    return int(match.group(1)), int(match.group(2))


def loose_copies(design, depth):
    cells = top_module(design)["cells"]

    # Driver of every net bit
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = name

    # A flip-flop fed through M has no LUT of its own in its slice
    groups = collections.defaultdict(list)
    total = 0
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or not COPY.search(name):
            continue
        total += 1
        feed = cell["connections"].get("M")
        if not feed or feed[0] not in driver:
            continue
        source = driver[feed[0]]
        here = position(cell, name)
        there = position(cells[source], source)
        unit = ".".join(name.split(".")[:depth])
        groups[unit].append(abs(here[0] - there[0]) + abs(here[1] - there[1]))
    return total, groups


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of nextpnr (--write)")
    parser.add_argument("--far", type=int, default=20, help="distance in tiles counted as far")
    parser.add_argument("--depth", type=int, default=3, help="name levels that make a unit")
    parser.add_argument("--rows", type=int, default=25)
    args = parser.parse_args(argv)

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        total, groups = loose_copies(design, args.depth)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print("copy_drivers: %s" % error)
        return 1
    if total == 0:
        print("copy_drivers: no copy flip-flop in %s" % args.netlist)
        return 1

    rows = []
    for unit, distances in groups.items():
        far = sum(1 for distance in distances if distance > args.far)
        rows.append((far, unit, len(distances), sum(distances) / len(distances), max(distances)))
    rows.sort(key=lambda row: (-row[0], row[1]))

    loose = sum(row[2] for row in rows)
    far = sum(row[0] for row in rows)
    print("Copy flip-flops          %6d" % total)
    print("  fed through M          %6d" % loose)
    print("  more than %2d tiles     %6d" % (args.far, far))
    print()
    print("%-64s %5s %6s %4s %5s" % ("unit", "loose", "mean", "max", "far"))
    for far_count, unit, count, mean, largest in rows[:args.rows]:
        print("%-64s %5d %6.1f %4d %5d" % (unit, count, mean, largest, far_count))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
