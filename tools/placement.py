#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# placement.py : placement picture and copy separation check
# ---------------------------------------------------------------------------
import argparse
import json
import math
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from copy_owner import control_copy  # noqa: E402

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (67, 99, 216), (245, 130, 49),
    (145, 30, 180), (66, 212, 244), (240, 50, 230), (191, 239, 69), (250, 190, 212),
    (70, 153, 144), (220, 190, 255), (154, 99, 36), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 216, 177), (0, 0, 117), (169, 169, 169),
]
REGION_COLOURS = [(255, 0, 0), (0, 200, 0), (0, 80, 255)]
BEL = re.compile(r"X(\d+)/Y(\d+)/")

# Control copies (rule 1) are instances copy[N] or lane[N]. Register copies
# (rule 2) are the flip-flops of instances u_copy_a to _c and u_wrap_a to _c.
# Each such instance is kept as its own hierarchy in synthesis, so the three
# copies share one module and the flip-flop of one bit has the same name in
# each of them. The control pattern is the one of the placement hooks.
REGISTER_CELL = re.compile(r"^(.*\.u_(?:copy|wrap)_)([abc])(\..*)$")


def write_rgb(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, payload):
        body = kind + payload
        return struct.pack(">I", len(payload)) + body + \
            struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def top_module(design):
    return next(module for module in design["modules"].values()
                if module.get("attributes", {}).get("top"))


def cell_sites(top, bels=None):
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bels is not None:
            bel = bels.get(name)
        if not bel:
            continue
        match = BEL.match(bel)
        if match:
            yield name, cell, int(match.group(1)), int(match.group(2))


def hierarchy(name):
    return [part for part in re.split(r"[./]", name.lstrip("\\")) if part]


def read_regions(path):
    regions = []
    with open(path) as handle:
        for text in handle:
            text = text.split("#")[0].strip()
            if text:
                domain, copy, x0, y0, x1, y1 = text.split("\t")
                regions.append((domain, int(copy), int(x0), int(y0), int(x1), int(y1)))
    return regions


def read_placement(path):
    bels = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError("%s line %d is not name, type and bel" % (path, number))
            bels[fields[0]] = fields[2]
    return bels


def apart(a, b):
    return a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1]


# Rule 1: the bounding boxes of the three copies of a control group are
# disjoint. Rule 2: no two copies of one register bit share a logic tile.
def check(design, bels=None):
    top = top_module(design)
    lines = []
    failures = 0

    # A LUT that feeds a flip-flop on DI sits at its slice position and
    # counts with the copy of that flip-flop, or with none
    drivers = {}
    for name, cell in top["cells"].items():
        if cell.get("type") == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") != "CCU2":
            for bit in cell.get("connections", {}).get("F", []):
                drivers[bit] = name
    labels = {}
    for name, cell in top["cells"].items():
        if cell.get("type") == "TRELLIS_FF":
            for bit in cell.get("connections", {}).get("DI", []):
                if bit in drivers:
                    labels[drivers[bit]] = name

    boxes = {}
    sums = {}
    bits = {}
    for name, cell, x, y in cell_sites(top, bels):
        key = control_copy(labels.get(name, name))
        if key:
            low_x, low_y, high_x, high_y = boxes.get(key, (x, y, x, y))
            boxes[key] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
            total_x, total_y, count = sums.get(key, (0, 0, 0))
            sums[key] = (total_x + x, total_y + y, count + 1)
            continue
        instance = REGISTER_CELL.match(name)
        if cell.get("type") == "TRELLIS_FF" and instance:
            key = instance.group(1) + "*" + instance.group(3)
            bits.setdefault(key, {})[instance.group(2)] = (x, y)

    groups = sorted({group for group, _ in boxes})
    if not groups:
        lines.append("placement: FAIL, no control copy in the design")
        failures += 1
    spreads = []
    for group in groups:
        copies = [boxes.get((group, copy)) for copy in range(3)]
        if any(box is None for box in copies):
            lines.append("placement: FAIL, %s has fewer than three placed copies" % group)
            failures += 1
            continue

        # Spread, the largest distance between two copy centres
        centres = [(sums[(group, copy)][0] / sums[(group, copy)][2],
                    sums[(group, copy)][1] / sums[(group, copy)][2]) for copy in range(3)]
        spread = max(math.hypot(a[0] - b[0], a[1] - b[1]) for a in centres for b in centres)
        spreads.append(spread)
        lines.append("placement: spread %s %.1f tiles" % (group, spread))
        for first in range(3):
            for second in range(first + 1, 3):
                a, b = copies[first], copies[second]
                state = "apart" if apart(a, b) else "FAIL, overlapping"
                failures += not apart(a, b)
                lines.append("placement: rule 1 %s copies %d and %d %s (%s, %s)"
                             % (group, first, second, state, a, b))

    shared = 0
    for key, tiles in sorted(bits.items()):
        if len(tiles) != 3:
            lines.append("placement: FAIL, %s has %d placed copies" % (key, len(tiles)))
            failures += 1
        elif len(set(tiles.values())) < 3:
            lines.append("placement: FAIL, rule 2 %s share a tile (%s)"
                         % (key, ", ".join("%s X%d/Y%d" % (letter, x, y)
                                          for letter, (x, y) in sorted(tiles.items()))))
            shared += 1
    failures += shared
    lines.append("placement: rule 1 %d groups, rule 2 %d register bits, %d bits sharing a tile"
                 % (len(groups), len(bits), shared))
    if spreads:
        lines.append("placement: spread mean %.1f, largest %.1f tiles"
                     % (sum(spreads) / len(spreads), max(spreads)))
    lines.append("%d failed" % failures)
    return lines, failures


def draw(design, path, regions, scale, bels=None):
    top = top_module(design)
    sites = [(name, x, y) for name, _, x, y in cell_sites(top, bels)]
    if not sites:
        raise ValueError("no placed cells")
    width = max(x for _, x, _ in sites) + 2
    height = max(y for _, _, y in sites) + 2

    units = {}
    for name, _, _ in sites:
        parts = hierarchy(name)
        units.setdefault(parts[0] if len(parts) > 1 else "(top)", 0)
    for index, unit in enumerate(sorted(units)):
        units[unit] = PALETTE[index % len(PALETTE)]

    pixels = bytearray(width * scale * height * scale * 3)

    def paint(px, py, colour):
        if 0 <= px < width * scale and 0 <= py < height * scale:
            offset = (py * width * scale + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    for name, x, y in sites:
        parts = hierarchy(name)
        colour = units[parts[0] if len(parts) > 1 else "(top)"]
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                paint(x * scale + dx, y * scale + dy, colour)

    # Region outlines, one colour per copy
    for _, copy, x0, y0, x1, y1 in regions:
        colour = REGION_COLOURS[copy % 3]
        left, right = x0 * scale, (x1 + 1) * scale - 1
        upper, lower = y0 * scale, (y1 + 1) * scale - 1
        for px in range(left, right + 1):
            paint(px, upper, colour)
            paint(px, lower, colour)
        for py in range(upper, lower + 1):
            paint(left, py, colour)
            paint(right, py, colour)

    write_rgb(path, pixels, width * scale, height * scale)
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="routed design from nextpnr --write")
    parser.add_argument("--png", required=True)
    parser.add_argument("--placement", help="bels from flow/dump_placement.py in place of the design's own")
    parser.add_argument("--regions", help="copy regions written by flow/copy_regions.py")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    try:
        with open(args.json) as handle:
            design = json.load(handle)
        regions = read_regions(args.regions) if args.regions else []
        bels = read_placement(args.placement) if args.placement else None
        units = draw(design, args.png, regions, args.scale, bels)
        lines, failures = check(design, bels)
    except (OSError, ValueError, KeyError, StopIteration, json.JSONDecodeError) as error:
        print("placement: FAIL, %s" % (error or "no top module"))
        return 2
    for unit, colour in sorted(units.items()):
        print("placement: %-24s rgb%s" % (unit, colour))
    for domain, copy, x0, y0, x1, y1 in regions:
        print("placement: region %-22s copy %d  X%d/Y%d to X%d/Y%d  outline rgb%s"
              % (domain, copy, x0, y0, x1, y1, REGION_COLOURS[copy % 3]))
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
