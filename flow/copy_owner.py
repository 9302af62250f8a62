# ---------------------------------------------------------------------------
# copy_owner.py : copy, clock domain and bands of control cells
# ---------------------------------------------------------------------------
import collections
import re

CONTROL = re.compile(r"^((?:.*\.)?)(copy|lane)\[(\d+)\]\.")

# The board reset filters are one array of copies (rst_board), three for
# each domain in turn and then the output start-up's own filter, which has
# no peers. Filter n is copy n mod 3 of its domain's group.
BOARD_FILTERS = "board."
BOARD_GROUPED = 18


def param(cell, key):
    return str(cell.params[key]) if key in cell.params else ""


def net_name(cell, port):
    if port in cell.ports:
        net = cell.ports[port].net
        if net is not None:
            return net.name
    return ""


def control_copy(name):
    """Group and copy number of a control copy cell, or None."""
    match = CONTROL.match(name)
    if not match:
        return None
    prefix, kind, index = match.group(1), match.group(2), int(match.group(3))
    if prefix == BOARD_FILTERS and kind == "copy":
        if index >= BOARD_GROUPED:
            return None
        first = index - index % 3
        return "%s%s[%d-%d]." % (prefix, kind, first, first + 2), index % 3
    if index > 2:
        raise ValueError("%s[%d] of %s belongs to no group of three copies"
                         % (kind, index, prefix.rstrip(".") or "the top level"))
    return prefix, index


# The outermost group whose path holds this one, so that the crossing resets
# and buffer sides of a unit share its regions
def unit_of(group, groups):
    return min((other for other in groups if other and group.startswith(other)),
               key=len, default=group)


def control_owners(cells, tool, scope="domain"):
    if scope not in ("domain", "unit", "group"):
        raise RuntimeError("%s: unknown region scope %s" % (tool, scope))

    # Each group of copies takes the clock of most of its flip-flops
    owner_group = {}
    group_clocks = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        found = control_copy(name)
        if found:
            owner_group[name] = found
            if cell.type == "TRELLIS_FF":
                group_clocks[found[0]][net_name(cell, "CLK")] += 1
    if not owner_group:
        raise RuntimeError("%s: no control copy cell in the design" % tool)
    domain_of = {group: clocks.most_common(1)[0][0] for group, clocks in group_clocks.items()}
    missing = {group for group, _ in owner_group.values()} - set(domain_of)
    if missing:
        raise RuntimeError("%s: no clock found for %s" % (tool, ", ".join(sorted(missing))))
    if scope == "unit":
        groups = set(domain_of)
        key_of = {group: unit_of(group, groups) for group in groups}
    elif scope == "group":
        key_of = {group: group for group in domain_of}
    else:
        key_of = domain_of
    owner = {name: (key_of[group], copy) for name, (group, copy) in owner_group.items()}

    # A LUT takes its name from a net it drives or reads, so a voter can
    # carry the name of one copy. A LUT that feeds a flip-flop on DI shares
    # its slice position, so it follows the copy of that flip-flop, or none.
    for name, cell in cells.items():
        if cell.type == "TRELLIS_FF" and "DI" in cell.ports and cell.ports["DI"].net is not None:
            driver = cell.ports["DI"].net.driver.cell
            if driver is not None and driver.name in cells and \
                    param(cells[driver.name], "MODE") != "CCU2":
                if name in owner:
                    owner[driver.name] = owner[name]
                else:
                    owner.pop(driver.name, None)
    return owner


# ---------------------------------------------------------------------------
# Bands
# ---------------------------------------------------------------------------

def _moves_up(counts):
    """Cell-tiles moved for a band starting at each coordinate."""
    cost, below, result = 0, 0, []
    for count in counts:
        result.append(cost)
        below += count
        cost += below
    return result


def _moves_down(counts):
    """Cell-tiles moved for a band ending at each coordinate."""
    return _moves_up(counts[::-1])[::-1]


def cut_bands(points, fill, tile_cells, die, excess_weight=0.0):
    """Three adjacent bands for the copies of one unit.

    points holds (x, y, copy) for every copy cell. The bands are cut across
    one axis, and each spans the unit's whole extent on the other axis, so
    that no cell moves along it. The cut moves the fewest cell-tiles, plus
    excess_weight for each copy cell that a band holds beyond the copy cells
    of the unit already in it, because each such cell displaces other logic
    where a balanced cut lets the copies trade places. A band must hold its
    copy in fill of its sites, and may reach past the unit within die (x0,
    y0, x1, y1). Returns {copy: (x0, y0, x1, y1)} and the cell-tiles moved.
    """
    best = None
    for axis in (0, 1):
        across = 1 - axis
        low = min(p[across] for p in points)
        high = max(p[across] for p in points)
        need = [max(1, -(-sum(1 for p in points if p[2] == copy)
                         // int(fill * tile_cells * (high - low + 1)))) for copy in range(3)]
        lowest = min(p[axis] for p in points)
        highest = max(p[axis] for p in points)
        first = max(die[axis], lowest - sum(need))
        last = min(die[axis + 2], highest + sum(need))
        size = last - first + 1
        counts = [[0] * size for _ in range(3)]
        for point in points:
            counts[point[2]][point[axis] - first] += 1
        up = [_moves_up(row) for row in counts]
        down = [_moves_down(row) for row in counts]
        below = [0]
        for index in range(size):
            below.append(below[-1] + counts[0][index] + counts[1][index] + counts[2][index])
        for order in ((0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0)):
            a, b, c = order
            share_a, share_b = sum(counts[a]), sum(counts[a]) + sum(counts[b])
            for first_cut in range(need[a], size + 1):
                for second_cut in range(first_cut + need[b], size - need[c] + 1):
                    moved = down[a][first_cut - 1] + up[b][first_cut] + \
                        down[b][second_cut - 1] + up[c][second_cut]
                    excess = abs(below[first_cut] - share_a) + abs(below[second_cut] - share_b)
                    cost = (moved + excess_weight * excess, moved)
                    if best is None or cost < best[0]:
                        spans = ((min(lowest, first + first_cut - need[a]), first + first_cut - 1),
                                 (first + first_cut, first + second_cut - 1),
                                 (first + second_cut, max(highest, first + second_cut + need[c] - 1)))
                        boxes = {}
                        for copy, (start, end) in zip(order, spans):
                            boxes[copy] = (start, low, end, high) if axis == 0 else (low, start, high, end)
                        best = (cost, boxes)
    if best is None:
        raise ValueError("no three bands hold the copies at a fill of %.2f" % fill)
    return best[1], best[0][1]
