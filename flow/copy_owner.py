# ---------------------------------------------------------------------------
# copy_owner.py : copy and clock domain of control cells
# ---------------------------------------------------------------------------
import collections
import re

CONTROL = re.compile(r"^((?:.*\.)?)(?:copy|lane)\[([012])\]\.")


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
        match = CONTROL.match(name)
        if match:
            owner_group[name] = (match.group(1), int(match.group(2)))
            if cell.type == "TRELLIS_FF":
                group_clocks[match.group(1)][net_name(cell, "CLK")] += 1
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
