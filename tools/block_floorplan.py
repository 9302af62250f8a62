#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# block_floorplan.py : multiplier and block RAM groups kept together
# ---------------------------------------------------------------------------
import argparse
import json
import re
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion import cell_tile, read_placement, top_module  # noqa: E402

BEL = re.compile(r"^X(\d+)/Y(\d+)/MULT18_(\d+)$")
EBR = re.compile(r"^X(\d+)/Y(\d+)/EBR\d$")
MEMBER = re.compile(r"^(.*\.)g_product\[(\d+)\]\.block$")
SLICE = re.compile(r"^(.*)\.(\d+)\.(\d+)$")
KINDS = ("MULT18X18D", "DP16KD")

# The placer's own density target for its cell groups, applied to each
# multiplier row so that no row is filled from end to end
ROW_SHARE = 0.70


# ---------------------------------------------------------------------------
# Groups and sites
# ---------------------------------------------------------------------------

def multiplier_groups(names):
    groups = {}
    for name in names:
        match = MEMBER.match(name)
        if not match:
            raise ValueError("multiplier %s is not a g_product[N].block of a group" % name)
        groups.setdefault(match.group(1), []).append((int(match.group(2)), name))
    return {key: [name for _, name in sorted(members)] for key, members in groups.items()}


# A DSP block holds MULT18_0, _1, _4 and _5 at X, X+1, X+4 and X+5. Pairs are
# the two halves of a block, each two neighbouring multipliers.
def dsp_blocks(bels):
    blocks = {}
    for bel in bels:
        match = BEL.match(bel)
        if not match:
            raise ValueError("%s is not a MULT18 bel" % bel)
        x, y, index = int(match.group(1)), int(match.group(2)), int(match.group(3))
        origin = x - {0: 0, 1: 1, 4: 4, 5: 5}[index]
        blocks.setdefault((origin, y), {})[index] = bel
    pairs = []
    for (origin, y), sites in sorted(blocks.items(), key=lambda item: (item[0][1], item[0][0])):
        if sorted(sites) != [0, 1, 4, 5]:
            raise ValueError("DSP block X%d/Y%d has multipliers %s" % (origin, y, sorted(sites)))
        pairs.append(((origin, y), (origin + 0.5, y), [sites[0], sites[1]]))
        pairs.append(((origin, y), (origin + 4.5, y), [sites[4], sites[5]]))
    return pairs


# ---------------------------------------------------------------------------
# Assignment
# ---------------------------------------------------------------------------

def assign(groups, centres, pairs, share=ROW_SHARE):
    rows = {}
    for block, _, _ in pairs:
        rows[block[1]] = rows.get(block[1], 0) + 2
    limit = {row: int(count * share) for row, count in rows.items()}
    if sum(limit.values()) < sum(len(members) for members in groups.values()):
        raise ValueError("%d multipliers do not fit %d sites at %.0f %% per row"
                         % (sum(len(m) for m in groups.values()), sum(rows.values()), 100 * share))

    # Candidate slots: a whole block for a group of four, one pair for a group of two
    slots = {}
    for block, centre, bels in pairs:
        whole = slots.setdefault(("block", block), [(block[0] + 2.5, block[1]), []])
        whole[1].extend(bels)
        slots[("pair", block, centre[0])] = [centre, list(bels)]
    for key, members in groups.items():
        if len(members) not in (2, 4):
            raise ValueError("group %s has %d multipliers" % (key, len(members)))

    def cost(key, slot):
        (cx, cy), weight = centres[key]
        x, y = slots[slot][0]
        return weight * (abs(cx - x) + abs(cy - y))

    def block_of(slot):
        return slot[1]

    used_rows = {row: 0 for row in rows}
    used_blocks = {}
    placed = {}
    order = sorted(groups, key=lambda key: (-len(groups[key]), -centres[key][1], key))
    for key in order:
        size = len(groups[key])
        best = None
        for slot in slots:
            kind, block = slot[0], block_of(slot)
            if (kind == "block") != (size == 4):
                continue
            taken = used_blocks.get(block, 0)
            if taken + size > 4 or used_rows[block[1]] + size > limit[block[1]]:
                continue
            if kind == "pair" and any(other[0] == "pair" and other == slot for other in placed.values()):
                continue
            value = cost(key, slot)
            if best is None or value < best[0]:
                best = (value, slot)
        if best is None:
            raise ValueError("no free DSP site for %s" % key)
        placed[key] = best[1]
        used_blocks[block_of(best[1])] = used_blocks.get(block_of(best[1]), 0) + size
        used_rows[block_of(best[1])[1]] += size

    def usage(assignment):
        blocks, rows_used = {}, {}
        for key, slot in assignment.items():
            block = block_of(slot)
            blocks[block] = blocks.get(block, 0) + len(groups[key])
            rows_used[block[1]] = rows_used.get(block[1], 0) + len(groups[key])
        return blocks, rows_used

    def legal(assignment):
        blocks, rows_used = usage(assignment)
        pairs_used = [slot for slot in assignment.values() if slot[0] == "pair"]
        return (all(count <= 4 for count in blocks.values())
                and all(count <= limit[row] for row, count in rows_used.items())
                and len(pairs_used) == len(set(pairs_used)))

    # Move or swap groups while the total cost falls
    improved = True
    while improved:
        improved = False
        for key in sorted(placed):
            for slot in slots:
                if (slot[0] == "block") != (len(groups[key]) == 4):
                    continue
                if cost(key, slot) >= cost(key, placed[key]) - 1e-9:
                    continue
                trial = dict(placed)
                other = next((name for name, taken in placed.items() if taken == slot), None)
                trial[key] = slot
                if other is not None:
                    trial[other] = placed[key]
                    if cost(key, slot) + cost(other, placed[key]) >= \
                            cost(key, placed[key]) + cost(other, slot) - 1e-9:
                        continue
                if legal(trial):
                    placed = trial
                    improved = True

    binding = {}
    for key, slot in placed.items():
        for name, bel in zip(groups[key], slots[slot][1]):
            binding[name] = bel
    return binding


# ---------------------------------------------------------------------------
# Block RAM
# ---------------------------------------------------------------------------

# Synthesis names the blocks of one memory NAME.ROW.COLUMN
def memory_groups(names):
    groups = {}
    for name in names:
        match = SLICE.match(name)
        if not match:
            raise ValueError("block RAM %s is not a NAME.ROW.COLUMN slice of a memory" % name)
        groups.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3)), name))
    return {key: [name for _, _, name in sorted(members)] for key, members in groups.items()}


def memory_sites(bels):
    rows = {}
    for bel in bels:
        match = EBR.match(bel)
        if not match:
            raise ValueError("%s is not an EBR bel" % bel)
        rows.setdefault(int(match.group(2)), []).append((int(match.group(1)), bel))
    return {row: sorted(sites) for row, sites in rows.items()}


# Largest memory first, each on the free run of neighbouring sites of one row
# nearest its logic. A memory that finds no such run is spread over the
# nearest free sites.
def assign_memories(groups, centres, rows):
    if sum(len(members) for members in groups.values()) > sum(len(sites) for sites in rows.values()):
        raise ValueError("%d block RAMs do not fit %d sites"
                         % (sum(len(m) for m in groups.values()), sum(len(s) for s in rows.values())))
    free = {row: [True] * len(sites) for row, sites in rows.items()}
    binding = {}
    for key in sorted(groups, key=lambda key: (-len(groups[key]), key)):
        members = groups[key]
        (cx, cy), weight = centres[key]
        best = None
        for row, sites in rows.items():
            for start in range(len(sites) - len(members) + 1):
                if not all(free[row][start:start + len(members)]):
                    continue
                x = sum(site[0] for site in sites[start:start + len(members)]) / len(members)
                value = weight * (abs(cx - x) + abs(cy - row))
                if best is None or value < best[0]:
                    best = (value, row, start)
        if best is not None:
            _, row, start = best
            for offset, name in enumerate(members):
                binding[name] = rows[row][start + offset][1]
                free[row][start + offset] = False
            continue
        for name in members:
            row, index = min(((row, index) for row, sites in rows.items()
                              for index in range(len(sites)) if free[row][index]),
                             key=lambda item: abs(cx - rows[item[0]][item[1]][0]) + abs(cy - item[0]))
            binding[name] = rows[row][index][1]
            free[row][index] = False
    return binding


# ---------------------------------------------------------------------------
# Centres from a free placement
# ---------------------------------------------------------------------------

def group_centres(design, bels=None, kinds=KINDS, smallest_memory=1):
    cells = top_module(design)["cells"]
    sites = {name: cell_tile(name, cell, bels) for name, cell in cells.items()}
    groups = {}
    kind_of = {}
    for kind, split in (("MULT18X18D", multiplier_groups), ("DP16KD", memory_groups)):
        if kind not in kinds:
            continue
        names = [name for name, cell in cells.items() if cell.get("type") == kind]
        if not names:
            raise ValueError("no %s in the design" % kind)
        for key, members in split(names).items():
            if kind == "DP16KD" and len(members) < smallest_memory:
                continue
            groups[key] = members
            kind_of[key] = kind
    owner = {name: key for key, members in groups.items() for name in members}

    bits = {}
    for name, cell in cells.items():
        for bits_of_port in cell.get("connections", {}).values():
            for bit in bits_of_port:
                if isinstance(bit, int):
                    bits.setdefault(bit, set()).add(name)
    totals = {key: [0.0, 0.0, 0] for key in groups}
    for members in bits.values():
        if len(members) > 64:
            continue
        keys = {owner[name] for name in members if name in owner}
        for key in keys:
            for name in members:
                if name in owner or cells[name].get("type") in KINDS + ("DCCA", "TRELLIS_IO"):
                    continue
                totals[key][0] += sites[name][0]
                totals[key][1] += sites[name][1]
                totals[key][2] += 1
    centres = {}
    for key, (x, y, count) in totals.items():
        if count == 0:
            raise ValueError("group %s has no logic on its nets" % key)
        centres[key] = ((x / count, y / count), count)
    return groups, centres, kind_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="free placement from nextpnr --no-route --write")
    parser.add_argument("--placement", help="bels from flow/dump_placement.py in place of the design's own")
    parser.add_argument("--out", required=True, help="group centres for flow/block_place.py")
    parser.add_argument("--kinds", default=",".join(KINDS), help="cell types to group")
    parser.add_argument("--smallest-memory", type=int, default=1,
                        help="memories of fewer blocks are left to the placer")
    args = parser.parse_args()
    try:
        with open(args.json) as handle:
            design = json.load(handle)
        bels = read_placement(args.placement) if args.placement else None
        kinds = tuple(filter(None, args.kinds.split(",")))
        if not kinds or not set(kinds) <= set(KINDS):
            raise ValueError("kinds %s are not among %s" % (args.kinds, ", ".join(KINDS)))
        groups, centres, kind_of = group_centres(design, bels, kinds, args.smallest_memory)
    except (OSError, ValueError, KeyError, StopIteration, AttributeError, json.JSONDecodeError) as error:
        print("block_floorplan: FAIL, %s" % (error or "no top module"))
        return 2
    with open(args.out, "w") as out:
        for key in sorted(groups):
            (x, y), weight = centres[key]
            out.write("%s\t%s\t%.2f\t%.2f\t%d\t%s\n"
                      % (kind_of[key], key, x, y, weight, ",".join(groups[key])))
            print("block_floorplan: %-10s %-60s %2d blocks, %4d loads, centre X%.1f/Y%.1f"
                  % (kind_of[key], key, len(groups[key]), weight, x, y))
    return 0


if __name__ == "__main__":
    sys.exit(main())
