#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion.py : wiring demand by tile of a placed design
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement import top_module, write_rgb  # noqa: E402

BEL = re.compile(r"^X(\d+)/Y(\d+)/")

# Nets from these cells run on the global or edge clock networks
CLOCK_DRIVERS = {"DCCA", "DCSC", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "EHXPLLL"}


class Net:
    def __init__(self, name, driver, pins):
        self.name = name
        self.driver = driver
        self.pins = pins
        self.x0 = min(x for x, _ in pins)
        self.x1 = max(x for x, _ in pins)
        self.y0 = min(y for _, y in pins)
        self.y1 = max(y for _, y in pins)
        self.width = self.x1 - self.x0 + 1
        self.height = self.y1 - self.y0 + 1
        # Wire per tile over the bounding box, horizontal and vertical
        self.weight = cross_count(len(pins))
        self.horizontal = self.weight / self.height
        self.vertical = self.weight / self.width

    def overlap(self, window):
        x0, y0, x1, y1 = window
        width = min(self.x1, x1) - max(self.x0, x0) + 1
        height = min(self.y1, y1) - max(self.y0, y0) + 1
        if width <= 0 or height <= 0:
            return 0.0
        return width * height * (self.horizontal + self.vertical)


# Wire-length correction for nets of more than three pins, from the
# crossing-count table of Cheng's RISA model as used in VPR
CROSS_TABLE = [1.0, 1.0, 1.0, 1.0, 1.0828, 1.1536, 1.2206, 1.2823, 1.3385, 1.3991,
               1.4493, 1.4974, 1.5455, 1.5937, 1.6418, 1.6899, 1.7304, 1.7709,
               1.8114, 1.8519, 1.8924, 1.9288, 1.9652, 2.0015, 2.0379, 2.0743,
               2.1061, 2.1379, 2.1698, 2.2016, 2.2334, 2.2646, 2.2958, 2.3271,
               2.3583, 2.3895, 2.4187, 2.4479, 2.4772, 2.5064, 2.5356, 2.5610,
               2.5864, 2.6117, 2.6371, 2.6625, 2.6887, 2.7148, 2.7410, 2.7671,
               2.7933]


def cross_count(pins):
    if pins < len(CROSS_TABLE):
        return CROSS_TABLE[pins]
    return 2.7933 + 0.02616 * (pins - 50)


def unit_of(name, depth):
    parts = [part for part in name.lstrip("\\").split(".") if part]
    if len(parts) <= 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_placement(path):
    bels = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError("%s line %d is not name, type and bel" % (path, number))
            bels[fields[0]] = fields[2]
    return bels


def cell_tile(name, cell, bels=None):
    """Tile of a placed cell, from its NEXTPNR_BEL attribute or from bels."""
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if bels is not None:
        bel = bels.get(name)
    if not bel:
        raise ValueError("cell %s is not placed" % name)
    match = BEL.match(bel)
    if not match:
        raise ValueError("cell %s has bel %s without a tile" % (name, bel))
    return int(match.group(1)), int(match.group(2))


def read_nets(design, bels=None):
    top = top_module(design)
    sites = {}
    pins = {}
    drivers = {}
    clock_bits = set()
    for name, cell in top["cells"].items():
        site = cell_tile(name, cell, bels)
        sites[name] = site
        directions = cell.get("port_directions")
        if directions is None:
            raise ValueError("cell %s has no port directions" % name)
        for port, bits in cell.get("connections", {}).items():
            if port not in directions:
                raise ValueError("cell %s port %s has no direction" % (name, port))
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                pins.setdefault(bit, set()).add(site)
                if directions[port] == "output":
                    drivers[bit] = name
                    if cell.get("type") in CLOCK_DRIVERS:
                        clock_bits.add(bit)

    names = {}
    for name, net in top.get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int):
                best = names.get(bit)
                if best is None or (best.startswith("$") and not name.startswith("$")) or \
                        (best.startswith("$") == name.startswith("$") and len(name) < len(best)):
                    names[bit] = name

    nets = []
    skipped = 0
    for bit, places in pins.items():
        if bit in clock_bits:
            skipped += 1
            continue
        if len(places) < 2:
            continue
        driver = drivers.get(bit, "")
        nets.append(Net(names.get(bit, "bit%d" % bit), driver, sorted(places)))
    if not nets:
        raise ValueError("no net spans two tiles")
    width = max(x for x, _ in sites.values()) + 1
    height = max(y for _, y in sites.values()) + 1
    return top, sites, nets, skipped, (width, height)


# ---------------------------------------------------------------------------
# Demand maps
# ---------------------------------------------------------------------------

def demand(nets, size):
    width, height = size
    maps = []
    for attribute in ("horizontal", "vertical"):
        steps = numpy.zeros((width + 1, height + 1))
        for net in nets:
            value = getattr(net, attribute)
            steps[net.x0, net.y0] += value
            steps[net.x1 + 1, net.y0] -= value
            steps[net.x0, net.y1 + 1] -= value
            steps[net.x1 + 1, net.y1 + 1] += value
        maps.append(steps.cumsum(axis=0).cumsum(axis=1)[:width, :height])
    return maps[0], maps[1]


def box_mean(grid, size):
    padded = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
    padded[1:, 1:] = grid.cumsum(axis=0).cumsum(axis=1)
    width = grid.shape[0] - size + 1
    height = grid.shape[1] - size + 1
    sums = (padded[size:size + width, size:size + height] - padded[:width, size:size + height]
            - padded[size:size + width, :height] + padded[:width, :height])
    return sums / (size * size)


def hot_windows(grid, size, count):
    means = box_mean(grid, size)
    taken = numpy.zeros(means.shape, dtype=bool)
    windows = []
    order = numpy.argsort(means, axis=None)[::-1]
    for index in order:
        x, y = numpy.unravel_index(index, means.shape)
        if taken[x, y]:
            continue
        windows.append(((int(x), int(y), int(x) + size - 1, int(y) + size - 1), float(means[x, y])))
        taken[max(0, x - size + 1):x + size, max(0, y - size + 1):y + size] = True
        if len(windows) == count:
            break
    return windows


def read_router_grid(path):
    rows = []
    with open(path) as handle:
        for text in handle:
            text = text.strip().rstrip(",")
            if text:
                rows.append([int(value) for value in text.split(",")])
    if not rows:
        raise ValueError("router map %s holds no rows" % path)
    return numpy.array(rows, dtype=float)


def read_router_map(path, size):
    grid = read_router_grid(path)
    if grid.shape[0] < size[0] or grid.shape[1] < size[1]:
        raise ValueError("router map %s is %d x %d, smaller than the %d x %d placement"
                         % (path, grid.shape[0], grid.shape[1], size[0], size[1]))
    return grid[:size[0], :size[1]]


def write_png(path, grid, scale, ceiling):
    width, height = grid.shape
    pixels = bytearray(width * scale * height * scale * 3)
    for x in range(width):
        for y in range(height):
            level = min(1.0, grid[x, y] / ceiling) if ceiling > 0 else 0.0
            colour = (int(255 * min(1.0, 2 * level)), int(255 * max(0.0, 1 - 2 * abs(level - 0.5))),
                      int(255 * max(0.0, 1 - 2 * level)))
            for dy in range(scale):
                offset = ((y * scale + dy) * width * scale + x * scale) * 3
                pixels[offset:offset + 3 * scale] = bytes(colour) * scale
    write_rgb(path, pixels, width * scale, height * scale)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def report(design, window_size=5, windows=6, depth=1, nets_shown=6, router_map=None, bels=None):
    top, sites, nets, skipped, size = read_nets(design, bels)
    horizontal, vertical = demand(nets, size)
    total = horizontal + vertical
    logic = total[total > 0]
    lines = []
    lines.append("congestion: grid %d x %d, %d nets over two or more tiles, %d clock nets left out"
                 % (size[0], size[1], len(nets), skipped))
    lines.append("congestion: demand H %.0f V %.0f, tile mean %.1f, p90 %.1f, p99 %.1f, max %.1f"
                 % (horizontal.sum(), vertical.sum(), logic.mean(), numpy.percentile(logic, 90),
                    numpy.percentile(logic, 99), logic.max()))
    smoothed = box_mean(total, window_size)
    lines.append("congestion: %dx%d window mean p99 %.1f, max %.1f, windows above 1.5x tile mean %d"
                 % (window_size, window_size, numpy.percentile(smoothed, 99), smoothed.max(),
                    int((smoothed > 1.5 * logic.mean()).sum())))

    fanout = sorted(nets, key=lambda net: len(net.pins), reverse=True)
    for net in fanout[:nets_shown]:
        lines.append("congestion: wide net %-60s %5d tiles  X%d-%d/Y%d-%d"
                     % (net.name[:60], len(net.pins), net.x0, net.x1, net.y0, net.y1))

    for rank, (window, mean) in enumerate(hot_windows(total, window_size, windows), 1):
        x0, y0, x1, y1 = window
        lines.append("congestion: hot %d X%d-%d/Y%d-%d mean %.1f (H %.1f V %.1f)"
                     % (rank, x0, x1, y0, y1, mean, horizontal[x0:x1 + 1, y0:y1 + 1].mean(),
                        vertical[x0:x1 + 1, y0:y1 + 1].mean()))
        by_unit = {}
        shares = []
        for net in nets:
            share = net.overlap(window)
            if share:
                unit = unit_of(net.driver or net.name, depth)
                by_unit[unit] = by_unit.get(unit, 0.0) + share
                shares.append((share, net))
        whole = sum(by_unit.values())
        lines.append("    nets by driver: " + ", ".join(
            "%s %.0f%%" % (unit, 100 * value / whole)
            for unit, value in sorted(by_unit.items(), key=lambda item: -item[1])[:6]))
        placed = {}
        for name, (x, y) in sites.items():
            if x0 <= x <= x1 and y0 <= y <= y1:
                unit = unit_of(name, depth)
                placed[unit] = placed.get(unit, 0) + 1
        lines.append("    cells placed: " + ", ".join(
            "%s %d" % item for item in sorted(placed.items(), key=lambda item: -item[1])[:6]))
        shares.sort(key=lambda item: -item[0])
        for share, net in shares[:nets_shown]:
            lines.append("    %5.1f%% %-60s %5d tiles  X%d-%d/Y%d-%d"
                         % (100 * share / whole, net.name[:60], len(net.pins),
                            net.x0, net.x1, net.y0, net.y1))

    if router_map is not None:
        routed = read_router_map(router_map, size)
        mask = total > 0
        correlation = numpy.corrcoef(total[mask], routed[mask])[0, 1]
        lines.append("congestion: router map total %.0f, correlation with estimate %.2f"
                     % (routed.sum(), correlation))
        for rank, (window, value) in enumerate(hot_windows(routed, window_size, windows), 1):
            x0, y0, x1, y1 = window
            lines.append("congestion: router hot %d X%d-%d/Y%d-%d overuse mean %.1f, estimate mean %.1f"
                         % (rank, x0, x1, y0, y1, value, total[x0:x1 + 1, y0:y1 + 1].mean()))
    return lines, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="placed design from nextpnr --write")
    parser.add_argument("--placement", help="bels from flow/dump_placement.py in place of the design's own")
    parser.add_argument("--window", type=int, default=5, help="hot spot window in tiles")
    parser.add_argument("--windows", type=int, default=6)
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels named per unit")
    parser.add_argument("--router-map", help="router2 congestion-by-coordinate heatmap")
    parser.add_argument("--csv", help="demand by tile, one row per X")
    parser.add_argument("--png")
    parser.add_argument("--ceiling", type=float, default=0.0, help="demand drawn at full scale")
    args = parser.parse_args()

    try:
        with open(args.json) as handle:
            design = json.load(handle)
        bels = read_placement(args.placement) if args.placement else None
        lines, total = report(design, args.window, args.windows, args.depth,
                              router_map=args.router_map, bels=bels)
    except (OSError, ValueError, KeyError, StopIteration, json.JSONDecodeError) as error:
        print("congestion: FAIL, %s" % (error or "no top module"))
        return 2
    print("\n".join(lines))
    if args.csv:
        numpy.savetxt(args.csv, total, fmt="%.2f", delimiter=",")
    if args.png:
        write_png(args.png, total, 4, args.ceiling or float(numpy.percentile(total[total > 0], 99.5)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
