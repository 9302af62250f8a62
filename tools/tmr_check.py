#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tmr_check.py : count triplicated copies in a Yosys netlist
# ---------------------------------------------------------------------------
"""Count the live copies of triplicated modules in a Yosys JSON netlist."""

import argparse
import json
import re
import sys

DEFAULT_MODULES = ("ctl_spi", "ctl_regfile_copy", "ctl_sequencer_copy", "ctl_scrub_copy",
                   "mem_ingest_copy", "mem_pass_copy", "mem_drain_copy", "sdram_copy",
                   "phase_hold_copy", "fft_tmr_reg")
COPY_MARK = re.compile(r"\b(?:copy|lane)\[[012]\]|(?<=_)[abc](?=$|\.)")
FLIP_FLOPS = ("TRELLIS_FF", "$_DFF_", "$_SDFF", "$_DFFE", "$dff", "$adff", "$sdff")
LOGIC = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21", "$_AND_", "$_OR_",
         "$_XOR_", "$_MUX_", "$_NOT_")


def base_name(module):
    """Module name without the parameter decoration Yosys adds."""
    if module.startswith("$paramod"):
        parts = module.split("\\")
        if len(parts) >= 2:
            return parts[1]
    return module.lstrip("\\")


def bits_of(connection):
    return [bit for bit in connection if isinstance(bit, int)]


def loaded_bits(module):
    """Net bits that are read by a cell input or leave through an output port."""
    loads = {}
    for name, cell in module.get("cells", {}).items():
        directions = cell.get("port_directions", {})
        for port, connection in cell.get("connections", {}).items():
            if directions.get(port, "input") != "output":
                for bit in bits_of(connection):
                    loads.setdefault(bit, set()).add(name)
    for port in module.get("ports", {}).values():
        if port.get("direction") == "output":
            for bit in bits_of(port.get("bits", [])):
                loads.setdefault(bit, set()).add("<port>")
    return loads


def census(netlist, top):
    """Instances of every module under top, as (parent, cell name, cell)."""
    modules = netlist["modules"]
    found = {}
    stack = [top]
    seen = set()
    while stack:
        parent = stack.pop()
        if parent in seen:
            continue
        seen.add(parent)
        for name, cell in modules[parent].get("cells", {}).items():
            kind = cell.get("type", "")
            if kind in modules:
                found.setdefault(base_name(kind), []).append((parent, name, cell))
                stack.append(kind)
    return found


def cell_counts(modules, name):
    flops = logic = 0
    for cell in modules[name].get("cells", {}).values():
        kind = cell.get("type", "")
        if kind.startswith(FLIP_FLOPS):
            flops += 1
        elif kind.startswith(LOGIC):
            logic += 1
        elif kind in modules:
            inner = cell_counts(modules, kind)
            flops += inner[0]
            logic += inner[1]
    return flops, logic


def group_of(parent, name):
    """Instance path with its copy letter or index replaced, shared by the three copies."""
    return COPY_MARK.sub(lambda match: "*", base_name(parent) + "/" + name)


def resolve_top(netlist, top):
    modules = netlist.get("modules")
    if not isinstance(modules, dict) or not modules:
        raise ValueError("no modules in the netlist")
    if top is None:
        tops = [name for name, module in modules.items()
                if module.get("attributes", {}).get("top")]
    else:
        tops = [name for name in modules if name == top or base_name(name) == top]
    if len(tops) != 1:
        raise ValueError(f"cannot tell the top module ({top or 'none marked'}), give --top")
    return tops[0]


# A copy is live when its instance is under the top, it holds flip-flops,
# and its outputs reach a load outside the copy (the voters of its peers). A
# copy whose outputs lead nowhere was optimized away in all but name. The
# copies of one instance share their path once the copy index or letter is
# replaced, and every such group must hold the given number of live copies.
def check(netlist, top, wanted, required, copies):
    modules = netlist["modules"]
    instances = census(netlist, top)
    failed = False
    checked = 0
    for base in wanted:
        present = instances.get(base, [])
        if not present:
            continue
        checked += 1
        groups = {}
        notes = []
        for parent, name, cell in present:
            flops, logic = cell_counts(modules, cell["type"])
            loads = loaded_bits(modules[parent])
            reached = total = 0
            dead_outputs = []
            for port, connection in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) != "output":
                    continue
                bits = bits_of(connection)
                unloaded = [bit for bit in bits if not (loads.get(bit, set()) - {name})]
                total += len(bits)
                reached += len(bits) - len(unloaded)
                if unloaded and port == "state":
                    dead_outputs.append(f"{port} {len(unloaded)} bits")
            group = groups.setdefault(group_of(parent, name), [0, 0])
            group[0] += 1
            if flops == 0:
                notes.append(f"{parent}/{name}: {flops} flip-flops, {logic} logic cells")
            elif dead_outputs:
                notes.append(f"{parent}/{name}: no load on " + ", ".join(dead_outputs))
            elif total and not reached:
                notes.append(f"{parent}/{name}: no output reaches a load")
            else:
                group[1] += 1
        short = {key: value for key, value in groups.items() if value[1] < copies}
        if short:
            failed = True
        verdict = "FAIL" if short else "ok"
        print(f"{verdict:4s} {base:24s} instances {len(present):4d}  groups {len(groups):4d}"
              f"  short {len(short)}")
        for key, (count, live) in sorted(short.items()):
            print(f"     {key}: {count} instances, {live} live")
        for note in notes:
            print(f"     {note}")

    missing = [base for base in wanted if base not in instances]
    for base in missing:
        if base in required:
            print(f"FAIL {base:24s} required but absent")
            failed = True
        else:
            print(f"--   {base:24s} not used under {base_name(top)}")
    if checked == 0 and not failed:
        raise ValueError("none of the triplicated modules is in the netlist")
    return not failed


# Exit status 0 when every module passes, 1 when one fails, 2 when the
# netlist cannot be read
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", help="top module (default: the one marked top)")
    parser.add_argument("--module", action="append",
                        help="triplicated module, repeatable (default: the control copies)")
    parser.add_argument("--require", action="append", default=[],
                        help="module that must be present, repeatable")
    parser.add_argument("--copies", type=int, default=3)
    arguments = parser.parse_args()

    wanted = tuple(arguments.module) if arguments.module else DEFAULT_MODULES
    wanted = wanted + tuple(name for name in arguments.require if name not in wanted)
    try:
        with open(arguments.netlist) as handle:
            netlist = json.load(handle)
        top = resolve_top(netlist, arguments.top)
        passed = check(netlist, top, wanted, set(arguments.require), arguments.copies)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"tmr_check: {error}", file=sys.stderr)
        return 2
    print("tmr_check: " + ("pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
