#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# postvoter_check.py : single registers after a voter
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_usage import UNITS, owner  # noqa: E402

# Register primitives of synth_ecp5 and their data and output pins
REGISTERS = {"TRELLIS_FF": ("DI", "Q")}
REGISTERS.update({kind: ("D", "Q") for kind in (
    "IFS1P3DX", "IFS1P3BX", "IFS1P3IX", "IFS1P3JX",
    "OFS1P3DX", "OFS1P3BX", "OFS1P3IX", "OFS1P3JX")})
LUT_INPUTS = ("A", "B", "C", "D")
VOTER_SOURCE = "tmr_vote.v"

# Names of the three copies of a triplicated register, as the placement
# copy check reads them
COPY_NAME = re.compile(r"^(.*?)(?:copy\[|lane\[|u_copy_|copy_)([012abc])\b")


class CheckError(Exception):
    pass


# ===========================================================================
# Netlist
# ===========================================================================
def is_primitive(modules, kind):
    module = modules.get(kind)
    if module is None:
        return True
    attributes = module.get("attributes", {})
    return bool(attributes.get("blackbox")) or not module.get("cells")


def flatten(netlist, top):
    """Primitive cells and named nets under top, on design-wide bit numbers."""
    modules = netlist.get("modules")
    if not isinstance(modules, dict) or top not in modules:
        raise CheckError("top module %s is not in the netlist" % top)
    cells = {}
    nets = {}
    counter = [0]

    def walk(name, prefix, outer, stack):
        if name in stack:
            raise CheckError("module %s instantiates itself" % name)
        module = modules[name]
        local = dict(outer)

        def number(bit):
            if not isinstance(bit, int):
                return str(bit)
            if bit not in local:
                counter[0] += 1
                local[bit] = counter[0]
            return local[bit]

        for net, body in module.get("netnames", {}).items():
            nets[prefix + net] = ([number(bit) for bit in body.get("bits", [])],
                                  body.get("attributes", {}).get("src", ""))
        for cell, body in module.get("cells", {}).items():
            kind = body.get("type", "")
            connections = {port: [number(bit) for bit in bits]
                           for port, bits in body.get("connections", {}).items()}
            if is_primitive(modules, kind):
                cells[prefix + cell] = {"type": kind, "params": body.get("parameters", {}),
                                        "ports": connections,
                                        "dirs": body.get("port_directions", {})}
                continue
            inner = {}
            for port, body_port in modules[kind].get("ports", {}).items():
                for bit, outer_bit in zip(body_port.get("bits", []), connections.get(port, [])):
                    if isinstance(bit, int):
                        inner[bit] = outer_bit
            walk(kind, prefix + cell + ".", inner, stack | {name})

    walk(top, "", {}, frozenset())
    return cells, nets


def drivers_of(cells):
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["ports"].items():
            if cell["dirs"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)
    return driver


# ===========================================================================
# Voters
# ===========================================================================
def lut_table(cell):
    text = str(cell["params"].get("INIT", ""))
    if not re.fullmatch(r"[01]{16}", text):
        raise CheckError("LUT4 INIT %r does not parse" % text)
    return int(text, 2)


def majority_inputs(table):
    """Three inputs whose majority the table is, the fourth having no effect."""
    for spare in range(4):
        used = [index for index in range(4) if index != spare]
        good = True
        for address in range(16):
            values = [(address >> index) & 1 for index in used]
            if ((table >> address) & 1) != (1 if sum(values) >= 2 else 0):
                good = False
                break
        if good:
            return used
    return None


def vote_triples(nets):
    """Bit triples that feed a tmr_vote instance, by the names synthesis keeps."""
    triples = set()
    for name, (bits, source) in nets.items():
        if not name.endswith(".a") or VOTER_SOURCE not in source:
            continue
        base = name[:-2]
        if base + ".b" not in nets or base + ".c" not in nets:
            continue
        for a, b, c in zip(bits, nets[base + ".b"][0], nets[base + ".c"][0]):
            group = frozenset((a, b, c))
            if len(group) == 3 and all(isinstance(bit, int) for bit in group):
                triples.add(group)
    return triples


def copies_of(bits, driver, cells):
    """True when the bits come from three registers of one triplicated group.

    The copy index in a name is not trusted, because synthesis names a
    register after any net it drives and so may give all three one lane."""
    owners = set()
    bases = set()
    for bit in bits:
        source = driver.get(bit)
        if source is None or cells[source[0]]["type"] not in REGISTERS:
            return False
        match = COPY_NAME.match(source[0])
        if not match:
            return False
        owners.add(source[0])
        bases.add(match.group(1))
    return len(owners) == 3 and len(bases) == 1


def find_voters(cells, triples, driver):
    """LUTs that vote, each with the three bits it votes on."""
    voters = {}
    for name, cell in cells.items():
        if cell["type"] != "LUT4":
            continue
        inputs = [cell["ports"].get(pin, ["0"])[0] for pin in LUT_INPUTS]

        # A majority LUT votes only when its inputs are three copies, since
        # the carry of an adder has the same table.
        used = majority_inputs(lut_table(cell))
        if used is not None and all(isinstance(inputs[index], int) for index in used):
            bits = frozenset(inputs[index] for index in used)
            if bits in triples or copies_of(bits, driver, cells):
                voters[name] = bits
                continue
        # A vote that synthesis merged with the logic after it still reads
        # all three bits of one tmr_vote triple.
        present = {bit for bit in inputs if isinstance(bit, int)}
        for triple in triples:
            if triple <= present:
                voters[name] = triple
                break
    return voters


# ===========================================================================
# Check
# ===========================================================================
def group_of(name):
    name = re.split(r"_(?:TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21)", name)[0]
    return re.sub(r"\[\d+\]$", "", name)


def post_voter_registers(cells, nets, port_bits=frozenset()):
    """Registers fed by a voter that are not one copy of a voted triple."""
    driver = drivers_of(cells)
    loads = loads_of(cells)
    triples = vote_triples(nets)
    voters = find_voters(cells, triples, driver)
    members = defaultdict(list)
    for triple in triples:
        for bit in triple:
            members[bit].append(triple)
    if not voters:
        raise CheckError("no voter found in the netlist")
    readers = defaultdict(list)
    for name, triple in voters.items():
        for bit in triple:
            readers[bit].append(name)

    fed = []
    for name, cell in cells.items():
        pins = REGISTERS.get(cell["type"])
        if pins is None:
            continue
        data = cell["ports"].get(pins[0], [None])[0]
        source = driver.get(data)
        if source is None or source[0] not in voters:
            continue
        output = cell["ports"].get(pins[1], [None])[0]

        # Nothing reads it, so an upset goes nowhere
        if not loads.get(output) and output not in port_bits:
            fed.append((name, output, source[0], "unloaded"))
            continue

        def voted_at_consumer(register, bit):
            for voter in readers.get(bit, []):
                owners = {driver.get(other, (None,))[0] for other in voters[voter] - {bit}}
                if len(owners) == 2 and register not in owners and \
                   all(cells.get(other, {}).get("type") in REGISTERS for other in owners):
                    return True
            if any(len({driver.get(other, (None,))[0] for other in triple} - {register}) == 2
                   for triple in members.get(bit, ())):
                return True
            return read_with_siblings(register, bit, cells, loads, driver) or \
                masked_at_every_load(register, bit, cells, loads, driver)

        voted = voted_at_consumer(name, output)

        # A first synchronizer stage of one copy feeds only the next stage of
        # that copy. An upset reaches that stage a cycle later, where the
        # vote masks it.
        if not voted:
            stages = loads.get(output, ())
            voted = bool(stages) and all(
                cells[stage]["type"] in REGISTERS and
                cells[stage]["ports"].get(REGISTERS[cells[stage]["type"]][0], [None])[0] == output
                and list(cells[stage]["ports"].values()).count([output]) == 1
                and voted_at_consumer(stage, cells[stage]["ports"][REGISTERS[cells[stage]["type"]][1]][0])
                for stage in stages)
        fed.append((name, output, source[0], "copy" if voted else ""))
    return fed, voters


def read_with_siblings(name, output, cells, loads, driver):
    """A vote that synthesis spread over other logic: within two LUT levels of
    this copy, one LUT also reads registers of both other copies."""
    match = COPY_NAME.match(name)
    if not match:
        return False
    base, own = match.group(1), match.group(2)
    cone = set()
    frontier = [output]
    for _ in range(2):
        reached = []
        for bit in frontier:
            for reader in loads.get(bit, ()):
                if cells[reader]["type"] == "LUT4" and reader not in cone:
                    cone.add(reader)
                    reached.append(cells[reader]["ports"].get("Z", [None])[0])
        frontier = reached
    for lut in cone:
        found = set()
        inputs = [cells[lut]["ports"].get(pin, [None])[0] for pin in LUT_INPUTS]
        for bit in inputs:
            source = driver.get(bit)
            if source and cells[source[0]]["type"] == "LUT4":
                inputs.extend(cells[source[0]]["ports"].get(pin, [None])[0] for pin in LUT_INPUTS)
        for bit in inputs:
            source = driver.get(bit)
            if source is None or cells[source[0]]["type"] not in REGISTERS:
                continue
            other = COPY_NAME.match(source[0])
            if other and other.group(1) == base and other.group(2) != own:
                found.add(other.group(2))
        if len(found) == 2:
            return True
    return False


def masks(table, own, first, second):
    """True when no single flip of the three inputs, agreeing, moves the LUT."""
    trio = (own, first, second)
    for address in range(16):
        values = [(address >> index) & 1 for index in trio]
        if len(set(values)) != 1:
            continue
        output = (table >> address) & 1
        for index in trio:
            if ((table >> (address ^ (1 << index))) & 1) != output:
                return False
    return True


def masked_at_every_load(name, output, cells, loads, driver):
    """A vote that synthesis merged into the logic after three copies whose
    names carry no copy index: every load of this register is a LUT whose
    output no single flip among it and two other registers can change, while
    the three agree. This is decided from the LUT table alone."""
    readers = set(loads.get(output, ()))
    if not readers:
        return False
    for reader in readers:
        cell = cells[reader]
        if cell["type"] != "LUT4":
            return False
        inputs = [cell["ports"].get(pin, [None])[0] for pin in LUT_INPUTS]
        if inputs.count(output) != 1:
            return False
        own = inputs.index(output)
        others = []
        for index, bit in enumerate(inputs):
            source = driver.get(bit)
            if index != own and source and source[0] != name and \
               cells[source[0]]["type"] in REGISTERS and inputs.count(bit) == 1:
                others.append(index)
        table = lut_table(cell)
        if not any(masks(table, own, first, second)
                   for first in others for second in others if first < second):
            return False
    return True


def loads_of(cells):
    loads = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["ports"].items():
            if cell["dirs"].get(port) != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        loads[bit].append(name)
    return loads


STATES = ("waived", "open")


def load_waivers(path):
    """Rows of pattern, state, owning unit and reason."""
    waivers = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.rstrip("\n")
                if not text.strip() or text.startswith("#"):
                    continue
                fields = [field.strip() for field in text.split("\t")]
                if len(fields) != 4 or not all(fields):
                    raise CheckError("%s line %d: expected a pattern, a state, a unit and a reason"
                                     % (path, number))
                pattern, state, unit, reason = fields
                if state not in STATES:
                    raise CheckError("%s line %d: state %r is neither waived nor open"
                                     % (path, number, state))
                try:
                    compiled = re.compile(pattern)
                except re.error as error:
                    raise CheckError("%s line %d: %s" % (path, number, error))
                waivers.append({"pattern": compiled, "source": pattern, "state": state,
                                "unit": unit, "reason": reason})
    except OSError as error:
        raise CheckError("waiver table: %s" % error)
    if not waivers:
        raise CheckError("waiver table %s is empty" % path)
    return waivers


def unit_name(path):
    index = owner(path, UNITS)
    return "top-level glue" if index is None else UNITS[index][0]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Single registers after a voter.")
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist")
    parser.add_argument("--waivers", required=True, help="table of waived register groups")
    parser.add_argument("--top", default="engine_top")
    args = parser.parse_args(argv)
    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        waivers = load_waivers(args.waivers)
        cells, nets = flatten(netlist, args.top)
        ports = netlist["modules"][args.top].get("ports", {})
        port_bits = {bit for port in ports for bit in nets.get(port, ([], ""))[0]}
        fed, voters = post_voter_registers(cells, nets, port_bits)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, CheckError) as error:
        print("postvoter_check: FAIL %s" % error)
        return 2

    # Single registers by the name synthesis gave them
    groups = defaultdict(list)
    for name, _, _, kind in fed:
        if not kind:
            groups[group_of(name)].append(name)
    used = set()
    rows = {"waived": [], "open": [], "failing": []}
    for group, members in sorted(groups.items()):
        row = next((waiver for waiver in waivers if waiver["pattern"].search(group)), None)
        if row is None:
            rows["failing"].append((unit_name(group), group, len(members), ""))
            continue
        used.add(row["source"])
        rows[row["state"]].append((row["unit"], group, len(members), row["reason"]))

    copies = sum(1 for _, _, _, kind in fed if kind == "copy")
    unloaded = sum(1 for _, _, _, kind in fed if kind == "unloaded")
    print("%d voters, %d registers fed by a voter, %d of them copies voted at the consumer, "
          "%d without a load" % (len(voters), len(fed), copies, unloaded))
    print("Waived")
    for unit, group, count, reason in rows["waived"]:
        print("  %-42s %5d  %s  (%s)" % (unit, count, group, reason))
    for waiver in waivers:
        if waiver["source"] not in used:
            print("  unused %s row %s" % (waiver["state"], waiver["source"]))

    # Known control registers still single, listed until their unit is fixed
    print("Open, %d registers in %d groups" % (
        sum(row[2] for row in rows["open"]), len(rows["open"])))
    for unit, group, count, reason in sorted(rows["open"]):
        print("  open  %-36s %5d  %s  (%s)" % (unit, count, group, reason))

    print("Failing, %d registers in %d groups" % (
        sum(row[2] for row in rows["failing"]), len(rows["failing"])))
    for unit, group, count, _ in sorted(rows["failing"]):
        print("  %-42s %5d  %s" % (unit, count, group))

    counts = {state: sum(row[2] for row in rows[state]) for state in rows}
    failing = bool(rows["failing"])
    print("postvoter_check: %s, %d waived, %d open, %d failing registers "
          "(%d, %d and %d groups)" % (
              "FAIL" if failing else "pass", counts["waived"], counts["open"], counts["failing"],
              len(rows["waived"]), len(rows["open"]), len(rows["failing"])))
    return 1 if failing else 0

if __name__ == "__main__":
    sys.exit(main())
