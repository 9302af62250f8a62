# ---------------------------------------------------------------------------
# copy_regions.py : move triplicated copies into their regions
# ---------------------------------------------------------------------------
import collections
import os
import re
import sys

# nextpnr runs this file as a script, so its folder is not on the path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from copy_owner import control_owners, cut_bands, net_name, param  # noqa: E402

REGISTER_CELL = re.compile(r"^(.*\.u_(?:copy|wrap)_)([abc])(\..*)$")
SITE = re.compile(r"^X(\d+)/Y(\d+)/SLICE([A-D])\.(K0|K1|FF0|FF1)$")
SLOTS = ("K0", "K1", "FF0", "FF1")
LETTERS = "ABCD"
SLICE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# LUTs and flip-flops of one logic tile
TILE_CELLS = 16

# Tiles further than the nearest free place that a swap with a misplaced
# tile of another copy may go
SWAP_SLACK = 4

# Nearest slices or tiles tried for each two-way trade, and how much
# further than their bands two traders may lie apart
EXCHANGE_TRIES = 8
TRADE_SLACK = 6

# Longest move of other logic out of a band, in tiles. On seed 1 the core's
# worst path ran through a counter of the pass mover displaced 25 tiles.
DISPLACE_LIMIT = 10

# Search radius in tiles for rule 2 swaps
REGISTER_RADIUS = 10

# Largest share of a band's LUT and flip-flop sites that its copy may fill
BAND_FILL = 0.5

# Tiles charged to a cut for each copy cell that cannot trade places with
# another copy and so displaces other logic
EXCESS_WEIGHT = 8

regions_path = os.environ.get("COPY_REGIONS", "regions.tsv")

# Rules to apply: regions (rule 1) and tiles (rule 2)
rules = set(filter(None, os.environ.get("COPY_RULES", "regions,tiles").split(",")))
if not rules <= {"regions", "tiles"}:
    raise RuntimeError("copy_regions: unknown rule in COPY_RULES %s" % sorted(rules))
movable = (STRENGTH_NONE, STRENGTH_WEAK, STRENGTH_STRONG)


def bel_name(site, slot):
    return "X%d/Y%d/SLICE%s.%s" % (site[0], site[1], site[2], slot)


# Slices and their cells
logic_tiles = set()
for bel in ctx.getBels():
    match = SITE.match(str(bel))
    if match:
        logic_tiles.add((int(match.group(1)), int(match.group(2))))

slices = collections.defaultdict(dict)
cells = {}
start_tiles = {}
fixed_tiles = set()
for name, cell in ctx.cells:
    if cell.type not in SLICE_TYPES or cell.bel is None:
        continue
    match = SITE.match(str(cell.bel))
    if not match:
        fixed_tiles.add(tuple(int(v) for v in re.findall(r"\d+", str(cell.bel))[:2]))
        continue
    site = (int(match.group(1)), int(match.group(2)), match.group(3))
    slices[site][match.group(4)] = name
    cells[name] = cell
    start_tiles[name] = site[:2]
    if cell.belStrength not in movable or param(cell, "MODE") in ("DPRAM", "RAMW"):
        fixed_tiles.add(site[:2])

# Regions for each clock domain, or for each unit
scope = os.environ.get("COPY_SCOPE", "unit")
owner = control_owners(cells, "copy_regions", scope)

# Carry chains, as lists of slices from the carry input end
chain_next = {}
for name, cell in cells.items():
    if param(cell, "MODE") != "CCU2":
        continue
    carry_out = cell.ports["FCO"].net if "FCO" in cell.ports else None
    if carry_out is not None:
        for user in carry_out.users:
            if user.port == "FCI" and user.cell.name in cells:
                chain_next[name] = user.cell.name
chain_targets = set(chain_next.values())
chain_of_site = {}
chains = []
for name, cell in cells.items():
    if param(cell, "MODE") != "CCU2" or name in chain_targets:
        continue
    sites = []
    cursor = name
    while cursor is not None:
        site = SITE.match(str(cells[cursor].bel))
        site = (int(site.group(1)), int(site.group(2)), site.group(3))
        if site not in sites:
            sites.append(site)
        cursor = chain_next.get(cursor)
    for site in sites:
        chain_of_site[site] = len(chains)
    chains.append(sites)
for site, contents in slices.items():
    if site not in chain_of_site and any(param(cells[n], "MODE") == "CCU2"
                                         for n in contents.values()):
        chain_of_site[site] = len(chains)
        chains.append([site])


def site_owners(site):
    return {owner[n] for n in slices[site].values() if n in owner}


# Bands cut where the copies move least
domain_points = collections.defaultdict(list)
for name, key in owner.items():
    site = SITE.match(str(cells[name].bel))
    domain_points[key[0]].append((int(site.group(1)), int(site.group(2)), key[1]))

die = (min(x for x, _ in logic_tiles), min(y for _, y in logic_tiles),
       max(x for x, _ in logic_tiles), max(y for _, y in logic_tiles))
bands = {}
cut_moves = {}
for domain, points in sorted(domain_points.items()):
    try:
        boxes, cut_moves[domain] = cut_bands(points, BAND_FILL, TILE_CELLS, die, EXCESS_WEIGHT)
    except ValueError as error:
        raise RuntimeError("copy_regions: %s, %s" % (domain, error))
    for copy, box in boxes.items():
        bands[(domain, copy)] = box

# Units whose cut would move more than COPY_BUDGET cell-tiles keep their
# placement
budget = int(os.environ.get("COPY_BUDGET") or 0)
kept = sorted(domain for domain, moves in cut_moves.items() if budget and moves > budget)
owner = {name: key for name, key in owner.items() if key[0] not in kept}
bands = {key: box for key, box in bands.items() if key[0] not in kept}


def inside(key, x, y):
    x0, y0, x1, y1 = bands[key]
    return x0 <= x <= x1 and y0 <= y <= y1


def nearest_in(key, x, y):
    x0, y0, x1, y1 = bands[key]
    return min(max(x, x0), x1), min(max(y, y0), y1)


def ring(cx, cy, radius):
    if radius == 0:
        yield cx, cy
        return
    for dx in range(-radius, radius + 1):
        yield cx + dx, cy - radius
        yield cx + dx, cy + radius
    for dy in range(-radius + 1, radius):
        yield cx - radius, cy + dy
        yield cx + radius, cy + dy


def spiral(key, x, y):
    x0, y0, x1, y1 = bands[key]
    cx, cy = nearest_in(key, x, y)
    limit = max(x1 - x0, y1 - y0) + 1
    for radius in range(limit + 1):
        for tx, ty in ring(cx, cy, radius):
            if x0 <= tx <= x1 and y0 <= ty <= y1 and (tx, ty) in logic_tiles:
                yield tx, ty


def tile_valid(tile):
    for letter in LETTERS:
        for slot in SLOTS:
            bel = bel_name((tile[0], tile[1], letter), slot)
            if ctx.getBoundBelCell(bel) is not None:
                return ctx.isBelLocationValid(bel, False)
    return True


# Moves keep the placer's strength, so the router sees an ordinary placement
def rebind(assignments):
    for name, _ in assignments:
        ctx.unbindBel(cells[name].bel)
    for name, bel in assignments:
        ctx.bindBel(bel, cells[name], STRENGTH_WEAK)


def move_cells(assignments):
    old = [(name, str(cells[name].bel)) for name, _ in assignments]
    tiles = {tuple(int(v) for v in re.findall(r"\d+", bel)[:2]) for _, bel in old + assignments}
    rebind(assignments)
    if all(tile_valid(tile) for tile in tiles):
        for name, bel in assignments:
            before = SITE.match(dict(old)[name])
            before_key = (int(before.group(1)), int(before.group(2)), before.group(3))
            if slices[before_key].get(before.group(4)) == name:
                del slices[before_key][before.group(4)]
        for name, bel in assignments:
            site = SITE.match(bel)
            slices[(int(site.group(1)), int(site.group(2)), site.group(3))][site.group(4)] = name
        return True
    rebind(old)
    return False


def swap_sites(pairs):
    assignments = []
    for source, target in pairs:
        for slot in SLOTS:
            if slot in slices[source]:
                assignments.append((slices[source][slot], bel_name(target, slot)))
            if slot in slices[target]:
                assignments.append((slices[target][slot], bel_name(source, slot)))
    return move_cells(assignments)


# A slice may take the place of another when it holds no copy, or only
# copies whose band contains the other's place
def may_take(site, place):
    if place[:2] in fixed_tiles or site in chain_of_site:
        return False
    return all(inside(key, place[0], place[1]) for key in site_owners(site))


# A flip-flop fed on DI takes its data from the LUT at the same position of
# its slice, so the two move as one pair. The pair of a carry cell moves
# only with its chain.
def pair_of(name):
    cell = cells[name]
    if cell.type == "TRELLIS_FF":
        net = cell.ports["DI"].net if "DI" in cell.ports else None
        if net is not None and net.driver.cell is not None:
            return net.driver.cell.name, name
        return None, name
    net = cell.ports["F"].net if "F" in cell.ports else None
    if net is not None:
        for user in net.users:
            if user.port == "DI" and user.cell.name in cells:
                return name, user.cell.name
    return name, None


def movable_pair(name):
    lut, flop = pair_of(name)
    if lut is not None and (lut not in cells or param(cells[lut], "MODE") == "CCU2"):
        return None
    return lut, flop


def pair_moves(pair, target, position):
    slots = [(cell, kind + position) for cell, kind in zip(pair, ("K", "FF"))
             if cell is not None]
    if any(slot in slices[target] for _, slot in slots):
        return None
    return [(cell, bel_name(target, slot)) for cell, slot in slots]


# A LUT and flip-flop pair of a copy moves to free sites in its band
def move_cell(name, key):
    pair = movable_pair(name)
    if pair is None:
        return False
    for tx, ty in spiral(key, *tile_of(name)):
        if (tx, ty) in fixed_tiles:
            continue
        for letter in LETTERS:
            target = (tx, ty, letter)
            if target in chain_of_site or site_owners(target) - {key}:
                continue
            for position in "01":
                moves = pair_moves(pair, target, position)
                if moves and move_cells(moves):
                    return True
    return False


def tile_of(name):
    match = SITE.match(str(cells[name].bel))
    return int(match.group(1)), int(match.group(2))


def outside_cells():
    return [name for name, key in owner.items() if not inside(key, *tile_of(name))]


# Tiles or slices of two or three copies of one unit that each lie in
# another's band trade places, nearest first, so that no other logic moves.
# A tile counts for the copy that holds most of its copy cells. Two-way
# trades go first, then rings of three.
def slice_copy(site):
    keys = site_owners(site)
    if len(keys) != 1 or site in chain_of_site or site[:2] in fixed_tiles:
        return None
    return next(iter(keys))


def tile_copy(tile):
    if tile in fixed_tiles:
        return None
    counts = collections.Counter()
    for letter in LETTERS:
        site = (tile[0], tile[1], letter)
        if site in chain_of_site:
            return None
        counts.update(owner[name] for name in slices[site].values() if name in owner)
    if not counts or len({key[0] for key in counts}) != 1:
        return None
    return counts.most_common(1)[0][0]


def misplaced(items, copy_of):
    found = collections.defaultdict(list)
    for item in items:
        key = copy_of(item)
        if key is None or inside(key, item[0], item[1]):
            continue
        for copy in range(3):
            home = (key[0], copy)
            if home != key and home in bands and inside(home, item[0], item[1]):
                found[(key, home)].append(item)
    return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def carries_logic(item):
    sites = [item[:2] + (letter,) for letter in LETTERS] if len(item) == 2 else [item]
    return any(name not in owner for site in sites for name in slices[site].values())


# Two places may trade when their distance is within the limit of what
# they carry
def may_trade(first, second):
    return distance(first, second) <= DISPLACE_LIMIT or \
        not (carries_logic(first) or carries_logic(second))


def away(key, item):
    return distance(item, nearest_in(key, item[0], item[1]))


def rotate(items):
    """Move the contents of each slice or tile to the place of the next."""
    assignments = []
    for source, target in zip(items, items[1:] + items[:1]):
        for letter in (LETTERS if len(source) == 2 else source[2]):
            for slot, name in slices[source[:2] + (letter,)].items():
                assignments.append((name, bel_name(target[:2] + (letter if len(target) == 2 else target[2],), slot)))
    return move_cells(assignments)


def exchange(items, copy_of):
    traded = 0
    found = misplaced(items, copy_of)
    for (first, second), outward in sorted(found.items()):
        if first > second:
            continue
        inward = list(found.get((second, first), []))
        for item in sorted(outward, key=lambda item: away(first, item)):
            reach = away(first, item) + TRADE_SLACK
            near = sorted((other for other in inward
                           if distance(other, item) <= reach + away(second, other)),
                          key=lambda other: distance(other, item))
            for other in [other for other in near if may_trade(item, other)][:EXCHANGE_TRIES]:
                if rotate([item, other]):
                    inward.remove(other)
                    traded += 2
                    break
    found = misplaced(items, copy_of)
    for (first, second), outward in sorted(found.items()):
        third = [key for key in bands if key[0] == first[0] and key not in (first, second)]
        if not third:
            continue
        middle = list(found.get((second, third[0]), []))
        last = list(found.get((third[0], first), []))
        for item in outward:
            if not middle or not last:
                break
            step = min(middle, key=lambda other: distance(other, item))
            back = min(last, key=lambda other: distance(other, step))
            if distance(step, item) + distance(back, step) + distance(item, back) > \
                    2 * (away(first, item) + away(second, step) + away(third[0], back) + TRADE_SLACK):
                continue
            if not (may_trade(item, back) and may_trade(back, step) and may_trade(step, item)):
                continue
            # Each goes to the band of its own copy
            if rotate([item, back, step]):
                middle.remove(step)
                last.remove(back)
                traded += 3
    return traded


# Rule 1, step 1: tiles trade places. A tile swap keeps the shared clock
# and set/reset lines of both tiles legal.
tile_trades = exchange(sorted({site[:2] for site in slices}), tile_copy) if "regions" in rules else 0

# Rule 1, step 2: cells of a second copy leave a shared slice
cell_moves = 0
for site in list(slices) if "regions" in rules else ():
    owners = site_owners(site)
    if len(owners) < 2:
        continue
    counts = collections.Counter(owner[n] for n in slices[site].values() if n in owner)
    if site in chain_of_site:
        keep = {owner[n] for n in slices[site].values()
                if n in owner and param(cells[n], "MODE") == "CCU2"}
    else:
        keep = {counts.most_common(1)[0][0]}
    for name in list(slices[site].values()):
        if name in owner and owner[name] not in keep:
            cell_moves += move_cell(name, owner[name])

# Rule 1, step 3: slices of one copy trade places
slice_trades = exchange(sorted(slices), slice_copy) if "regions" in rules else 0


# Rule 1, step 4: chains of a copy move whole into its band. A chain may
# push out slices of other copies, which the later passes then move on, and
# in a crowded band also slices of its own copy.
def move_chain(index, crowded=False):
    sites = chains[index]
    counts = collections.Counter(owner[n] for site in sites for n in slices[site].values()
                                 if n in owner and param(cells[n], "MODE") == "CCU2")
    if not counts:
        return None
    key = counts.most_common(1)[0][0]
    if all(inside(key, s[0], s[1]) for s in sites):
        return None
    head = sites[0]
    for tx, ty in spiral(key, head[0], head[1]):
        dx, dy = tx - head[0], ty - head[1]
        targets = [(s[0] + dx, s[1] + dy, s[2]) for s in sites]
        if not all(inside(key, t[0], t[1]) and t[:2] in logic_tiles for t in targets):
            continue
        if any(t in chain_of_site or t[:2] in fixed_tiles for t in targets):
            continue
        if abs(dx) + abs(dy) > DISPLACE_LIMIT and any(carries_logic(t) for t in targets):
            continue
        if crowded or all(key not in site_owners(t) for t in targets):
            if swap_sites(list(zip(sites, targets))):
                break
    else:
        return False
    for s in sites:
        del chain_of_site[s]
    for t in targets:
        chain_of_site[t] = index
    chains[index] = targets
    return True


# Rule 1, step 5: whole tiles of one copy swap with tiles in its band. A
# tile swap keeps the shared clock and set/reset lines of a tile legal,
# which a slice swap often does not.
def tile_owner(tile):
    keys = set()
    for letter in LETTERS:
        site = (tile[0], tile[1], letter)
        if site in chain_of_site:
            return None
        keys |= site_owners(site)
    return keys.pop() if len(keys) == 1 else None


# Slices of other copies that are outside their own bands are taken first
# when they lie within SWAP_SLACK tiles of the nearest candidate, so that one
# swap brings both home, then empty slices, so that no other logic moves
def placement_rank(targets):
    keys = [key for site in targets for key in site_owners(site)]
    if keys and any(not inside(key, targets[0][0], targets[0][1]) for key in keys):
        return 0
    return 1 if all(not slices[site] for site in targets) else 2


def move_tile(tile, key):
    cx, cy = nearest_in(key, tile[0], tile[1])
    candidates = []
    reach = None
    for tx, ty in spiral(key, tile[0], tile[1]):
        radius = max(abs(tx - cx), abs(ty - cy))
        if reach is not None and radius > reach:
            break
        if (tx, ty) in fixed_tiles:
            continue
        pairs = [((tile[0], tile[1], letter), (tx, ty, letter)) for letter in LETTERS]
        if not all(may_take(target, source) for source, target in pairs):
            continue
        if reach is None:
            reach = radius + SWAP_SLACK
        rank = placement_rank([target for _, target in pairs])
        if rank < 2 or distance(tile, (tx, ty)) <= DISPLACE_LIMIT:
            candidates.append((rank, radius, pairs))
    for _, _, pairs in sorted(candidates, key=lambda item: item[:2]):
        if swap_sites(pairs):
            return True
    return False


# Rule 1, step 6: every other slice of a copy moves into its band
def move_slice(site, key):
    cx, cy = nearest_in(key, site[0], site[1])
    candidates = []
    reach = None
    for tx, ty in spiral(key, site[0], site[1]):
        radius = max(abs(tx - cx), abs(ty - cy))
        if reach is not None and radius > reach:
            break
        if (tx, ty) in fixed_tiles:
            continue
        for letter in LETTERS:
            target = (tx, ty, letter)
            if not may_take(target, site):
                continue
            if reach is None:
                reach = radius + SWAP_SLACK
            rank = placement_rank([target])
            if rank < 2 or distance(site, target) <= DISPLACE_LIMIT:
                candidates.append((rank, radius, target))
    for _, _, target in sorted(candidates, key=lambda item: item[:2]):
        if swap_sites([(site, target)]):
            return True

    # Further out, the nearest that is legal
    for tx, ty in spiral(key, site[0], site[1]):
        if reach is None or max(abs(tx - cx), abs(ty - cy)) <= reach or (tx, ty) in fixed_tiles:
            continue
        for letter in LETTERS:
            target = (tx, ty, letter)
            if placement_rank([target]) == 2 and distance(site, target) > DISPLACE_LIMIT:
                continue
            if may_take(target, site) and swap_sites([(site, target)]):
                return True
    return False


# Passes repeat while they make progress, because each move can free a
# place that an earlier search found taken. Later passes let chains push
# out slices of their own copy, and move what is left cell by cell.
chain_moves = tile_moves = slice_moves = 0
longest_first = sorted(range(len(chains)), key=lambda index: -len(chains[index]))
remaining = len(outside_cells())
for attempt in range(8 if "regions" in rules else 0):
    for index in longest_first:
        chain_moves += move_chain(index) is True
    for tile in sorted({site[:2] for site in slices}):
        if tile in fixed_tiles:
            continue
        key = tile_owner(tile)
        if key is not None and not inside(key, tile[0], tile[1]):
            tile_moves += move_tile(tile, key)
    for site in sorted(slices):
        keys = site_owners(site)
        if len(keys) != 1 or site in chain_of_site or site[:2] in fixed_tiles:
            continue
        key = next(iter(keys))
        if not inside(key, site[0], site[1]):
            slice_moves += move_slice(site, key)
    if attempt >= 2:
        for index in longest_first:
            chain_moves += move_chain(index, crowded=True) is True
        for name in outside_cells():
            if param(cells[name], "MODE") != "CCU2":
                cell_moves += move_cell(name, owner[name])
    left = len(outside_cells())
    if left == 0 or (attempt >= 3 and left >= remaining):
        break
    remaining = left

outside = outside_cells()

# Rule 2: no two copies of one register bit share a tile
triples = collections.defaultdict(dict)
for name, cell in cells.items():
    instance = REGISTER_CELL.match(name)
    if cell.type == "TRELLIS_FF" and instance:
        triples[instance.group(1) + "*" + instance.group(3)][instance.group(2)] = name


def control_set(cell):
    return tuple(net_name(cell, port) for port in ("CLK", "LSR", "CE")) + \
        tuple(param(cell, key) for key in ("GSR", "SRMODE", "CLKMUX", "LSRMUX", "CEMUX"))


register_cells = {name for triple in triples.values() for name in triple.values()}


# A flip-flop outside every copy, fed on M like the one it swaps with
def swappable(other, wanted):
    return (other not in owner and other not in register_cells
            and pair_of(other)[0] is None and control_set(cells[other]) == wanted)


register_moves = register_failures = 0
for key, triple in sorted(triples.items()) if "tiles" in rules else ():
    names = [triple[letter] for letter in sorted(triple)]
    for name in names:
        others = {tile_of(other) for other in names if other != name}
        here = tile_of(name)
        if here not in others:
            continue
        wanted = control_set(cells[name])
        pair = movable_pair(name)
        done = False
        for radius in range(1, REGISTER_RADIUS + 1) if pair else ():
            for tx, ty in ring(here[0], here[1], radius):
                if (tx, ty) in others or (tx, ty) in fixed_tiles or (tx, ty) not in logic_tiles:
                    continue
                for letter in LETTERS:
                    target = (tx, ty, letter)
                    for position in "01":
                        other = slices[target].get("FF" + position)
                        if other is None:
                            moves = pair_moves(pair, target, position)
                        elif pair[0] is None and swappable(other, wanted):
                            moves = [(name, bel_name(target, "FF" + position)),
                                     (other, str(cells[name].bel))]
                        else:
                            continue
                        if moves and move_cells(moves):
                            done = True
                            break
                    if done:
                        break
                if done:
                    break
            if done:
                break
        register_moves += done
        register_failures += not done

# Regions and results, also kept in the regions file because nextpnr does
# not log what a script prints
report = ["rules applied: %s" % ", ".join(sorted(rules))]
for (domain, copy), box in sorted(bands.items()):
    report.append("%-24s copy %d  region X%d/Y%d to X%d/Y%d" % ((domain, copy) + box))
report.append("traded %d tiles and %d slices between copies, moved %d tiles, %d slices, "
              "%d carry chains and %d cells"
              % (tile_trades, slice_trades, tile_moves, slice_moves, chain_moves, cell_moves))
report.append("%d control copy cells outside their region" % len(outside))
distances = [abs(tile_of(name)[0] - tile[0]) + abs(tile_of(name)[1] - tile[1])
             for name, tile in start_tiles.items()]
copy_distances = [abs(tile_of(name)[0] - start_tiles[name][0]) + abs(tile_of(name)[1] - start_tiles[name][1])
                  for name in owner]
report.append("cells moved %d (control copies %d), distance %d tiles in all (control copies %d), "
              "largest %d" % (sum(1 for d in distances if d), sum(1 for d in copy_distances if d),
                              sum(distances), sum(copy_distances), max(distances)))
report += ["cut %s moves %d cell-tiles%s" % (domain, moves, ", kept as placed" if domain in kept else "")
           for domain, moves in sorted(cut_moves.items())]
report += ["  %s at %s" % (name, cells[name].bel) for name in outside[:20]]
report.append("%d register copies moved apart, %d not" % (register_moves, register_failures))
for line in report:
    print("copy_regions: " + line)

with open(regions_path, "w") as handle:
    handle.writelines("# %s\n" % line for line in report)
    handle.write("# domain\tcopy\tx0\ty0\tx1\ty1\n")
    for (domain, copy), (x0, y0, x1, y1) in sorted(bands.items()):
        handle.write("%s\t%d\t%d\t%d\t%d\t%d\n" % (domain, copy, x0, y0, x1, y1))

# Legality of every slice tile after the moves, and every flip-flop fed on
# DI beside its LUT
invalid = [tile for tile in {site[:2] for site in slices} if not tile_valid(tile)]
for name, cell in cells.items():
    lut = pair_of(name)[0]
    if cell.type == "TRELLIS_FF" and lut is not None:
        if lut not in cells:
            raise RuntimeError("copy_regions: %s is fed on DI from outside a slice" % name)
        lut_bel, flop_bel = SITE.match(str(cells[lut].bel)), SITE.match(str(cell.bel))
        if lut_bel.group(1, 2, 3) != flop_bel.group(1, 2, 3) or \
                lut_bel.group(4)[-1] != flop_bel.group(4)[-1]:
            raise RuntimeError("copy_regions: %s left its LUT %s" % (name, lut))
if invalid:
    raise RuntimeError("copy_regions: %d tiles illegal after the moves, first X%d/Y%d"
                       % ((len(invalid),) + invalid[0]))
