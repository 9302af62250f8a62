# ---------------------------------------------------------------------------
# copy_owner.py : copy and clock domain of control cells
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


def read_bands(path, tool):
    bands = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise RuntimeError("%s: bad line in %s: %s" % (tool, path, line))
            bands[(fields[0], int(fields[1]))] = tuple(int(v) for v in fields[2:])
    return bands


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
    if scope not in ("domain", "unit"):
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
