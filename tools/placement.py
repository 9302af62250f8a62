#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# placement.py : placement picture and copy separation check
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (67, 99, 216), (245, 130, 49),
    (145, 30, 180), (66, 212, 244), (240, 50, 230), (191, 239, 69), (250, 190, 212),
    (70, 153, 144), (220, 190, 255), (154, 99, 36), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 216, 177), (0, 0, 117), (169, 169, 169),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/")
COPY = re.compile(r"(.*?)(?:copy|_c)([012])\b")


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


def cell_sites(design):
    top = next(module for module in design["modules"].values()
               if module.get("attributes", {}).get("top"))
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if match:
            yield name, int(match.group(1)), int(match.group(2))


def hierarchy(name):
    parts = [part for part in re.split(r"[./]", name.lstrip("\\")) if part]
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="routed design from nextpnr --write")
    parser.add_argument("--png", required=True)
    parser.add_argument("--copies", default="", help="regex of triplicated instances, group 1 "
                        "names the unit and group 2 the copy (0 to 2 or a to c)")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    sites = list(cell_sites(design))
    if not sites:
        sys.exit("placement: no placed cells in %s" % args.json)
    width = max(x for _, x, _ in sites) + 2
    height = max(y for _, _, y in sites) + 2

    units = {}
    for name, _, _ in sites:
        parts = hierarchy(name)
        units.setdefault(parts[0] if len(parts) > 1 else "(top)", 0)
    for index, unit in enumerate(sorted(units)):
        units[unit] = PALETTE[index % len(PALETTE)]

    scale = args.scale
    pixels = bytearray(width * scale * height * scale * 3)
    for name, x, y in sites:
        parts = hierarchy(name)
        colour = units[parts[0] if len(parts) > 1 else "(top)"]
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                offset = ((y * scale + dy) * width * scale + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_rgb(args.png, pixels, width * scale, height * scale)
    for unit, colour in sorted(units.items()):
        print("placement: %-24s rgb%s" % (unit, colour))

    if not args.copies:
        return 0

    # Copy separation
    pattern = re.compile(args.copies)
    boxes = {}
    for name, x, y in sites:
        match = pattern.search(name)
        if not match:
            continue
        key = (match.group(1), "012abc".index(match.group(2)) % 3)
        low_x, low_y, high_x, high_y = boxes.get(key, (x, y, x, y))
        boxes[key] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
    failures = 0
    units_seen = sorted({unit for unit, _ in boxes})
    if not units_seen:
        print("placement: FAIL, no cell matches the copy pattern")
        return 1
    for unit in units_seen:
        copies = [boxes.get((unit, copy)) for copy in range(3)]
        if any(box is None for box in copies):
            print("placement: FAIL, %s has fewer than three placed copies" % unit)
            failures += 1
            continue
        for first in range(3):
            for second in range(first + 1, 3):
                a, b = copies[first], copies[second]
                apart = a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1]
                state = "apart" if apart else "FAIL, overlapping"
                if not apart:
                    failures += 1
                print("placement: %s copies %d and %d %s (%s, %s)" % (unit, first, second,
                                                                        state, a, b))
    print("%d passed, %d failed" % (len(units_seen) * 3 - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
