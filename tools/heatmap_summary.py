#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# heatmap_summary.py : overused wires of router2 by window and owner
# ---------------------------------------------------------------------------
import argparse
import collections
import os
import re
import sys

from congestion import hot_windows, read_router_grid

parser = argparse.ArgumentParser()
parser.add_argument("--prefix", required=True, help="prefix given to --router2-heatmap")
parser.add_argument("--iterations", required=True, help="comma-separated router iterations")
parser.add_argument("--window", type=int, default=5)
parser.add_argument("--windows", type=int, default=6)
parser.add_argument("--owners", type=int, default=12)
parser.add_argument("--depth", type=int, default=3, help="hierarchy levels kept in an owner name")
args = parser.parse_args()


# Cell-derived net names carry the packer's suffixes
def owner(net, depth):
    net = re.sub(r"(_TRELLIS|_CCU2C|_LUT4|_PFUMX|_L6MUX|_DP16KD|_MULT18).*", "", net)
    net = re.sub(r"\[\d+\]", "", net.lstrip("$"))
    return ".".join(net.split(".")[:depth])


status = 0
for iteration in [int(value) for value in args.iterations.split(",")]:
    coordinate_path = "%s_congestion_by_coordinate_%d.csv" % (args.prefix, iteration)
    net_path = "%s_congestion_by_net_%d.csv" % (args.prefix, iteration)
    if not os.path.exists(coordinate_path) or not os.path.exists(net_path):
        print("heatmap_summary: iteration %d has no heatmap (%s)" % (iteration, coordinate_path), file=sys.stderr)
        status = 1
        continue
    grid = read_router_grid(coordinate_path)
    total = int(grid.sum())
    print("iteration %d: overuse %d" % (iteration, total))

    # Hot windows
    for (x0, y0, x1, y1), mean in hot_windows(grid, args.window, args.windows):
        score = int(round(mean * args.window * args.window))
        print("  window X%d-%d Y%d-%d  %5d  %4.1f %%" % (x0, x1, y0, y1, score, 100.0 * score / max(total, 1)))

    # Owners
    owners = collections.Counter()
    with open(net_path) as handle:
        for text in handle:
            match = re.match(r"^(.*),(\d+)$", text.strip())
            if match is None:
                print("heatmap_summary: unparsed line in %s: %s" % (net_path, text.strip()), file=sys.stderr)
                status = 1
                continue
            owners[owner(match.group(1), args.depth)] += int(match.group(2))
    counted = sum(owners.values())
    for name, count in owners.most_common(args.owners):
        print("  owner %-44s %5d  %4.1f %%" % (name, count, 100.0 * count / max(counted, 1)))

sys.exit(status)
