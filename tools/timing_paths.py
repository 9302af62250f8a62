#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# timing_paths.py : every failing path of a routed run
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
from collections import defaultdict

# Cell delays in ns, slow corner of speed grade 8. A value that a critical
# path of the run shows for the same cell type and arc replaces the entry.
# "log" marks values seen in the critical paths of a whole-device run, and
# "Trellis" values read from the Project Trellis timing database (speed 8,
# maximum corner), which nextpnr builds its own tables from, for arcs that no
# run has shown yet.
COMB_DELAYS = {
    # LUT4 and LUT expansion
    ("COMB", "LUT", "F"):        0.180,  # log, LUT4 A to D into F
    ("COMB", "LUT", "OFX"):      0.306,  # Trellis, SLOGICB A0 to OFX0
    ("COMB", "M", "OFX"):        0.193,  # Trellis, SLOGICB M0 to OFX0
    ("COMB", "F1", "OFX"):       0.126,  # Trellis, A1 to OFX0 less A1 to F1
    ("COMB", "FXA", "OFX"):      0.179,  # Trellis, SLOGICB FXA to OFX1
    ("COMB", "FXB", "OFX"):      0.180,  # Trellis, SLOGICB FXB to OFX1

    # carry, even half of a CCU2C
    ("CARRY0", "LUT", "F"):      0.180,  # Trellis, SCCU2C A0 to F0
    ("CARRY0", "LUT", "FCO"):    0.355,  # log, CCU2C A0 to FCO
    ("CARRY0", "FCI", "F"):      0.328,  # log, CCU2C FCI to F0
    ("CARRY0", "FCI", "FCO"):    0.056,  # log, CCU2C FCI to FCO

    # carry, odd half of a CCU2C
    ("CARRY1", "LUT", "F"):      0.180,  # Trellis, SCCU2C A1 to F1
    ("CARRY1", "LUT", "FCO"):    0.355,  # log, CCU2C B1 to FCO
    ("CARRY1", "FCI", "F"):      0.293,  # Trellis, FCI to F1 less FCI to FCO
    ("CARRY1", "FCI", "FCO"):    0.000,  # log, carried by the even half

    # multiplier without registers
    ("MULT", "A", "P"):          3.066,  # Trellis, MULT18X18D REGS=NONE
    ("MULT", "B", "P"):          3.066,  # Trellis, MULT18X18D REGS=NONE
}

# Clock to output, by register kind and output group
CLOCK_TO_OUT = {
    ("FF", "Q"):                 0.395,  # log, TRELLIS_FF
    ("IOLOGIC", "OUT"):          0.500,  # fixed in nextpnr for I/O registers
    ("EBR_NOREG", "DOA"):        4.099,  # Trellis, DP16KD NOREG CLKA to DOA
    ("EBR_NOREG", "DOB"):        4.263,  # Trellis, DP16KD NOREG CLKB to DOB
    ("MULT_OUT", "P"):           0.578,  # Trellis, MULT18X18D REGS=OUTPUT CLK0 to P
}

# Setup, by register kind and input group
SETUP = {
    ("FF", "DI"):                0.000,  # log
    ("FF", "M"):                 0.000,  # log
    ("FF", "CE"):                0.000,  # log
    ("FF", "LSR"):               0.287,  # log
    ("DPRAM", "WD"):             0.000,  # Trellis, SDPRAME WD0
    ("DPRAM", "WAD"):            0.000,  # Trellis, SDPRAME WAD0 to WAD3
    ("DPRAM", "WRE"):            0.266,  # Trellis, SDPRAME WRE
    ("IOLOGIC", "IN"):           0.100,  # log, fixed in nextpnr
    ("EBR_NOREG", "ADA"):        0.202,  # Trellis, DP16KD NOREG
    ("EBR_NOREG", "CEA"):        0.158,
    ("EBR_NOREG", "CSA"):        0.027,
    ("EBR_NOREG", "DIA"):        0.179,
    ("EBR_NOREG", "OCEA"):       0.188,
    ("EBR_NOREG", "RSTA"):       0.444,
    ("EBR_NOREG", "WEA"):        0.129,
    ("EBR_NOREG", "ADB"):        0.174,
    ("EBR_NOREG", "CEB"):        0.256,
    ("EBR_NOREG", "CSB"):        0.000,
    ("EBR_NOREG", "DIB"):        0.129,
    ("EBR_NOREG", "OCEB"):       0.196,
    ("EBR_NOREG", "RSTB"):       0.449,
    ("EBR_NOREG", "WEB"):        0.000,
    ("MULT_OUT", "A"):           2.635,  # Trellis, MULT18X18D REGS=OUTPUT, multiply included
    ("MULT_OUT", "B"):           2.635,
    ("MULT_OUT", "SIGNEDA"):     2.489,
    ("MULT_OUT", "SIGNEDB"):     2.489,
    ("MULT_OUT", "CE"):          0.210,
    ("MULT_OUT", "RST"):         0.116,
}

# Register settings of a multiplier with only its output register, the one
# clocked configuration that the table above covers
MULT_INPUT_REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK")

# TRELLIS_RAMW passes write address and data to the DPRAM halves unchanged
RAMW_ARCS = {"A0": "WADO3", "A1": "WDO1", "B0": "WADO1", "B1": "WDO3",
             "C0": "WADO2", "C1": "WDO0", "D0": "WADO0", "D1": "WDO2"}

IO_REGISTER_IGNORED = {"IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW",
                       "DQSW270"}
ASYNC_CELLS = {"DTR", "USRMCLK", "SEDGA", "GSR", "JTAGG", "DQSBUFM", "DDRDLL"}
CLOCK_CELLS = {"DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "CLKDIVF",
               "EHXPLLL", "OSCG", "ALU54B"}
STEP_TYPES = ("clk-to-q", "routing", "logic", "setup", "hold", "source", "clk-skew")


class TimingError(Exception):
    pass


# ===========================================================================
# Netlist
# ===========================================================================
def port_group(port):
    return port.rstrip("0123456789")


def half_clock(port):
    letter = port_group(port)[-1:]
    if letter not in ("A", "B"):
        raise TimingError("DP16KD port %s names no half" % port)
    return "CLK" + letter


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
            top = [module for module in data["modules"].values()
                   if "cells" in module and "netnames" in module]
        except (OSError, ValueError, KeyError, AttributeError) as error:
            raise TimingError("netlist %s does not parse: %s" % (path, error))
        if len(top) != 1:
            raise TimingError("netlist %s holds %d modules with cells, expected 1"
                              % (path, len(top)))
        net_of_bit = {}
        self.routing = {}
        for name, net in top[0]["netnames"].items():
            for bit in net.get("bits", []):
                net_of_bit[bit] = name
            self.routing[name] = net.get("attributes", {}).get("ROUTING")
        self.cells = {}
        self.sinks = defaultdict(list)
        self.driver = {}
        for name, cell in top[0]["cells"].items():
            try:
                record = {"type": cell["type"], "params": cell.get("parameters", {}),
                          "bel": cell.get("attributes", {}).get("NEXTPNR_BEL", ""),
                          "ports": {}, "dirs": cell["port_directions"]}
                for port, bits in cell["connections"].items():
                    if not bits:
                        continue
                    if len(bits) != 1 or bits[0] not in net_of_bit:
                        raise TimingError("cell %s port %s is not on one named net" % (name, port))
                    net = net_of_bit[bits[0]]
                    record["ports"][port] = net
                    direction = record["dirs"][port]
                    if direction == "output":
                        if net in self.driver:
                            raise TimingError("net %s has two drivers" % net)
                        self.driver[net] = (name, port)
                    elif direction == "input":
                        self.sinks[net].append((name, port))
            except (KeyError, TypeError) as error:
                raise TimingError("netlist cell %s does not parse: %s" % (name, error))
            self.cells[name] = record

    def sinks_of(self, net):
        return self.sinks.get(net, [])


# ===========================================================================
# Routing delays
# ===========================================================================
# nextpnr's ECP5 chip database gives every pip a class from Project Trellis and
# delays the pip by the class's slow base delay (times 1.1) plus its fanout
# adder for every pip that leaves the same source wire. The same is rebuilt
# here from the ROUTING attribute of each net.
TRELLIS_ROOTS = ("/usr/local/share/trellis/database", "/usr/share/trellis/database")
DEFAULT_PIP = (50, 0)
PIP_TEXT = re.compile(r"^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\S+)->(-?\d+)_(-?\d+)_(\S+)$")
LC_INPUT = re.compile(r"(J?[ABCDM]|CLK|LSR|CE)\d")
LC_OUTPUT = re.compile(r"J?[FQ]|CLK\d")


def find_trellis(explicit):
    roots = [explicit] if explicit else [os.environ.get("TRELLIS_DB", "")] + list(TRELLIS_ROOTS)
    for root in roots:
        if root and os.path.isfile(os.path.join(root, "ECP5", "timing", "speed_8",
                                                "interconnect.json")):
            return root
    raise TimingError("Project Trellis database not found (give --trellis-db)")


def load_pip_classes(root):
    """Slow-corner (base, fanout adder) in ps by pip class, as nextpnr stores them."""
    try:
        with open(os.path.join(root, "ECP5", "timing", "speed_6", "interconnect.json")) as handle:
            known = set(json.load(handle))
        with open(os.path.join(root, "ECP5", "timing", "speed_8", "interconnect.json")) as handle:
            grade = json.load(handle)
        # Classes are numbered from the speed 6 table, so a class missing
        # there, or missing from speed 8, keeps the default delay.
        return {name: (int(value["delay"][2] * 1.1), int(value["fanout"][2]))
                for name, value in grade.items() if name in known}
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        raise TimingError("Trellis interconnect timing does not parse: %s" % error)


def span(wire):
    if wire[:1] in ("H", "V") and wire[1:3].isdigit():
        return "span" + wire[2] + wire[0].lower() + wire[3].lower()
    return None


def denormal(wire):
    return (wire.startswith(("H06", "V06")) and not wire.endswith("03")) or \
           (wire.startswith(("H02", "V02")) and not wire.endswith("01"))


def relative(source, sink):
    text = ""
    if sink[1] < source[1]:
        text += "n%d" % (source[1] - sink[1])
    elif sink[1] > source[1]:
        text += "s%d" % (sink[1] - source[1])
    if sink[0] < source[0]:
        text += "w%d" % (source[0] - sink[0])
    elif sink[0] > source[0]:
        text += "e%d" % (sink[0] - source[0])
    return "_" + text if text else ""


def pip_class(source, sink, source_at, sink_at):
    """Class of a pip, after Project Trellis and nextpnr's chip database import."""
    if "FCO" in source or "FCI" in sink:
        return "zero"
    if "F5" in source or "FX" in source or "FXA" in sink or "FXB" in sink:
        return "zero"
    if denormal(source) or denormal(sink):
        return None
    if source.endswith("_SLICE") or source.startswith("MUX") or sink.endswith("_SLICE"):
        return "slice_internal"
    if sink.endswith("_EBR") or source.endswith("_EBR"):
        return "ebr_internal"
    if "TEST" in sink or "TEST" in source:
        return None
    if any(word in sink or word in source for word in ("ALU", "MULT")) or "PRADD" in sink:
        return "dsp_internal"
    if LC_INPUT.match(sink):
        if LC_OUTPUT.match(source):
            return "%s_to_%s" % (source[:-1].lower(), sink[:-1].lower())
        if span(source):
            return "%s_to_%s%s" % (span(source), sink[:-1].lower(), relative(source_at, sink_at))
        if "HPBX" in source:
            return "global_to_" + sink[:-1].lower()
        return None
    if span(sink):
        if LC_OUTPUT.match(source):
            return "%s_to_%s%s" % (source[:-1].lower(), span(sink), relative(source_at, sink_at))
        if span(source):
            return "%s_to_%s%s" % (span(source), span(sink), relative(source_at, sink_at))
        if "HPBX" in source:
            return "global_to_" + span(sink)
        return None
    if source.startswith("LSR") and sink.startswith("MUXLSR"):
        return "lsr_to_muxlsr"
    return None


def pin_wires(cell, port):
    """Routing wires that a cell pin may sit on, named as in the ROUTING attribute."""
    try:
        column, row, site = cell["bel"].split("/")
    except ValueError:
        raise TimingError("cell has no placement (%s)" % cell["bel"])
    kind = cell["type"]
    names = []
    if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        slice_name, element = site.split(".")
        letter = slice_name[-1]
        index = "ABCD".index(letter)
        half = element[-1]
        lut = 2 * index + (int(half) if half.isdigit() else 0)
        if kind == "TRELLIS_RAMW" and re.fullmatch(r"[ABCD][01]", port):
            names = ["%s%d_SLICE" % (port[0], 2 * index + int(port[1]))]
        elif kind == "TRELLIS_COMB" and port in ("A", "B", "C", "D", "M"):
            names = ["%s%d_SLICE" % (port, lut)]
        elif kind == "TRELLIS_COMB" and port == "FCI":
            names = ["FCI%s%s_SLICE" % ("" if letter == "A" else letter,
                                        "1" if half == "1" else "")]
        elif kind == "TRELLIS_COMB" and port == "WD":
            names = ["WD%s%s_SLICE" % (half, letter)]
        elif kind == "TRELLIS_COMB" and port.startswith("WAD"):
            names = ["%s%s_SLICE" % (port, letter)]
        elif kind == "TRELLIS_COMB" and port == "WRE":
            names = ["WRE%d_SLICE" % index]
        elif kind == "TRELLIS_FF" and port in ("DI", "M"):
            names = ["%s%d_SLICE" % (port, lut)]
        elif kind == "TRELLIS_FF" and port in ("CE", "LSR", "CLK"):
            names = ["%s%d_SLICE" % (port, index)]
        elif kind == "TRELLIS_COMB" and port == "WCK":
            names = ["WCK%d_SLICE" % index]
    elif kind == "DP16KD":
        names = ["J%s_EBR" % port]
    elif kind == "MULT18X18D":
        names = ["J%s_MULT18" % port]
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        names = ["J%s%s_%s" % (port, site[-1], site[:-1]), "%s%s_%s" % (port, site[-1], site[:-1])]
    if not names:
        raise TimingError("no routing wire known for %s pin %s" % (kind, port))
    return ["%s/%s/%s" % (column, row, name) for name in names]


class Routing:
    def __init__(self, root):
        self.classes = load_pip_classes(root)

    def pip_delay(self, source, sink):
        """Delay of one pip without its fanout part, and its fanout adder, in ps."""
        at_source = (int(source[0]), int(source[1]))
        at_sink = (int(sink[0]), int(sink[1]))
        name = pip_class(source[2], sink[2], at_source, at_sink)
        if name == "zero":
            return 0, 0
        return self.classes.get(name, DEFAULT_PIP)

    def tree(self, net, text):
        """Delay in ns from the driver to every wire of a routed net."""
        parts = text.split(";")
        if len(parts) % 3 != 0:
            raise TimingError("ROUTING of net %s does not parse" % net)
        uphill = {}
        fanout = defaultdict(int)
        for index in range(0, len(parts), 3):
            wire, pip = parts[index], parts[index + 1]
            if not pip:
                uphill[wire] = None
                continue
            match = PIP_TEXT.match(pip)
            if not match:
                raise TimingError("pip %s of net %s does not parse" % (pip, net))
            column, row = int(match.group(1)), int(match.group(2))
            source = (column + int(match.group(3)), row + int(match.group(4)), match.group(5))
            sink = (column + int(match.group(6)), row + int(match.group(7)), match.group(8))
            if "X%d/Y%d/%s" % sink != wire:
                raise TimingError("pip %s of net %s does not end at wire %s" % (pip, net, wire))
            source_wire = "X%d/Y%d/%s" % source
            uphill[wire] = (source_wire, self.pip_delay(source, sink))
            fanout[source_wire] += 1

        # Sum the pips from each wire back to the driver
        delays = {}
        for wire in uphill:
            chain = []
            cursor = wire
            while cursor not in delays:
                if cursor not in uphill:
                    raise TimingError("net %s routes from wire %s that it does not hold"
                                      % (net, cursor))
                step = uphill[cursor]
                if step is None:
                    delays[cursor] = 0
                    break
                chain.append(cursor)
                cursor = step[0]
                if len(chain) > len(uphill):
                    raise TimingError("ROUTING of net %s loops" % net)
            for item in reversed(chain):
                source_wire, (base, adder) = uphill[item]
                delays[item] = delays[source_wire] + base + adder * fanout[source_wire]
        return {wire: delay / 1000.0 for wire, delay in delays.items()}, bool(fanout)


# ===========================================================================
# Cell timing model
# ===========================================================================
class Pin:
    __slots__ = ("cell", "port", "role", "clock", "edge", "value", "kind", "group", "clock_port")

    def __init__(self, cell, port, role, clock=None, edge=None, value=0.0, kind=None,
                 group=None, clock_port=None):
        self.cell = cell
        self.port = port
        self.role = role
        self.clock = clock
        self.edge = edge
        self.value = value
        self.kind = kind
        self.group = group
        self.clock_port = clock_port


def comb_type(cell):
    if cell["params"].get("MODE") == "CCU2":
        return "CARRY1" if cell["bel"].endswith("K1") else "CARRY0"
    return "COMB"


def arc_group(timing_type, port):
    if timing_type in ("COMB", "CARRY0", "CARRY1") and port in ("A", "B", "C", "D"):
        return "LUT"
    if timing_type == "MULT":
        return port[:1]
    return port


def edge_of(params, mux, inverted="INV"):
    return "negedge" if params.get(mux) == inverted else "posedge"


def ebr_kind(cell):
    modes = (cell["params"].get("REGMODE_A", "NOREG"), cell["params"].get("REGMODE_B", "NOREG"))
    if modes != ("NOREG", "NOREG"):
        raise TimingError("DP16KD output registers (%s/%s) have no entry in the delay table"
                          % modes)
    return "EBR_NOREG"


def parameter_int(value):
    text = str(value).strip()
    if re.fullmatch(r"[01]+", text) and len(text) > 8:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        return 0


class Model:
    def __init__(self):
        self.comb = dict(COMB_DELAYS)
        self.clock_to_out = dict(CLOCK_TO_OUT)
        self.setup = dict(SETUP)


def lookup(table, key, what):
    if key not in table:
        raise TimingError("no %s for %s in the delay table" % (what, "/".join(key)))
    return table[key]


def classify(name, cell, model):
    """Role of every connected port, as nextpnr's ECP5 timing classes."""
    kind = cell["type"]
    ports = cell["ports"]
    params = cell["params"]
    roles = {}

    def register(port, clock_port, edge, table, key, output):
        clock = ports.get(clock_port)
        if clock is None:
            roles[port] = Pin(name, port, "ignore")
            return
        if output:
            value = lookup(table, key, "clock-to-output")
            roles[port] = Pin(name, port, "launch", clock, edge, value, key[0], key[1],
                              clock_port)
        else:
            value = lookup(table, key, "setup")
            roles[port] = Pin(name, port, "capture", clock, edge, value, key[0], key[1],
                              clock_port)

    if kind == "TRELLIS_COMB":
        timing_type = comb_type(cell)
        constant = not any(port in ports for port in ("A", "B", "C", "D", "FCI"))
        edge = edge_of(params, "WCKMUX")
        for port in ports:
            if port == "WCK":
                roles[port] = Pin(name, port, "clock")
            elif port in ("A", "B", "C", "D", "FCI", "FXA", "FXB", "F1", "M"):
                roles[port] = Pin(name, port, "in", kind=timing_type)
            elif port in ("F", "FCO", "OFX"):
                role = "ignore" if port == "F" and constant else "out"
                roles[port] = Pin(name, port, role, kind=timing_type)
            elif port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                register(port, "WCK", edge, model.setup, ("DPRAM", port_group(port)), False)
            else:
                roles[port] = Pin(name, port, "ignore")
    elif kind == "TRELLIS_FF":
        edge = edge_of(params, "CLKMUX")
        for port in ports:
            if port == "CLK":
                roles[port] = Pin(name, port, "clock")
            elif port in ("DI", "M", "CE", "LSR"):
                register(port, "CLK", edge, model.setup, ("FF", port), False)
            elif port == "Q":
                register(port, "CLK", edge, model.clock_to_out, ("FF", "Q"), True)
            else:
                roles[port] = Pin(name, port, "ignore")
    elif kind == "TRELLIS_RAMW":
        for port in ports:
            if port in RAMW_ARCS:
                roles[port] = Pin(name, port, "in", kind="RAMW")
            elif port in RAMW_ARCS.values():
                roles[port] = Pin(name, port, "out", kind="RAMW")
            else:
                roles[port] = Pin(name, port, "ignore")
    elif kind == "TRELLIS_IO":
        for port in ports:
            role = {"I": "end", "T": "end", "O": "start"}.get(port, "ignore")
            roles[port] = Pin(name, port, role)
    elif kind == "DP16KD":
        ebr = ebr_kind(cell)
        pseudo_dual = parameter_int(params.get("DATA_WIDTH_A", 0)) == 36
        read_side = {"OCEB", "CEB"} | {"ADB%d" % bit for bit in range(5, 14)}
        for port in ports:
            if port in ("CLKA", "CLKB"):
                roles[port] = Pin(name, port, "clock")
                continue
            output = cell["dirs"][port] == "output"
            clock_port = half_clock(port)
            if pseudo_dual:
                clock_port = "CLKB" if output or port in read_side else "CLKA"
            edge = edge_of(params, clock_port + "MUX")
            table = model.clock_to_out if output else model.setup
            register(port, clock_port, edge, table, (ebr, port_group(port)), output)
    elif kind == "MULT18X18D":
        clocked = any(port in ports for port in ("CLK0", "CLK1", "CLK2", "CLK3")) or any(
            key.startswith("REG_") and key.endswith("_CLK") and value != "NONE"
            for key, value in params.items())
        if clocked:
            # nextpnr times every register of the block from CLK0
            if params.get("REG_OUTPUT_CLK", "NONE") != "CLK0" or any(
                    params.get(key, "NONE") != "NONE" for key in MULT_INPUT_REGISTERS):
                raise TimingError("registered MULT18X18D %s has no entry in the delay table" % name)
            for port in ports:
                if port == "CLK0":
                    roles[port] = Pin(name, port, "clock")
                elif re.fullmatch(r"[AB]\d+", port) or port.startswith(("CE", "RST", "SIGNED")):
                    register(port, "CLK0", "posedge", model.setup, ("MULT_OUT", port_group(port)),
                             False)
                elif re.fullmatch(r"P\d+", port):
                    register(port, "CLK0", "posedge", model.clock_to_out, ("MULT_OUT", "P"), True)
                else:
                    roles[port] = Pin(name, port, "ignore")
            return roles
        for port in ports:
            if re.fullmatch(r"[AB]\d+", port) or port.startswith(("CE", "RST", "SIGNED")):
                roles[port] = Pin(name, port, "in", kind="MULT")
            elif re.fullmatch(r"P\d+", port):
                roles[port] = Pin(name, port, "out", kind="MULT")
            else:
                roles[port] = Pin(name, port, "ignore")
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        for port in ports:
            if port in ("CLK", "ECLK"):
                roles[port] = Pin(name, port, "clock")
            elif port in IO_REGISTER_IGNORED:
                roles[port] = Pin(name, port, "ignore")
            elif cell["dirs"][port] == "output":
                register(port, "CLK", "posedge", model.clock_to_out, ("IOLOGIC", "OUT"), True)
            else:
                register(port, "CLK", "posedge", model.setup, ("IOLOGIC", "IN"), False)
    elif kind in ASYNC_CELLS:
        for port in ports:
            role = "start" if cell["dirs"][port] == "output" else "end"
            roles[port] = Pin(name, port, role)
    elif kind in CLOCK_CELLS:
        # Clock buffers and dividers carry no data path, and their enables
        # and resets only end asynchronous paths.
        for port in ports:
            roles[port] = Pin(name, port, "ignore")
    else:
        raise TimingError("cell %s has type %s, which has no timing model" % (name, kind))
    return roles


def cell_arcs(cell, roles, comb_delays):
    """(input, output, delay) of every combinational arc with both ends in use."""
    arcs = []
    inputs = [port for port, pin in roles.items() if pin.role == "in"]
    outputs = [port for port, pin in roles.items() if pin.role == "out"]
    if cell["type"] == "TRELLIS_RAMW":
        for port in inputs:
            if RAMW_ARCS[port] in outputs:
                arcs.append((port, RAMW_ARCS[port], 0.0))
        return arcs
    for source in inputs:
        timing_type = roles[source].kind
        for target in outputs:
            key = (timing_type, arc_group(timing_type, source), arc_group(timing_type, target))
            if key in comb_delays:
                arcs.append((source, target, comb_delays[key]))
    return arcs


# ===========================================================================
# nextpnr log and report
# ===========================================================================
SECTION = re.compile(r"^Info: Critical path report for (clock|cross-domain path) (.*):$")
STEP = re.compile(r"^Info:\s+(%s)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(Source|Net)\s+(.+)$"
                  % "|".join(re.escape(step) for step in STEP_TYPES))
NET_TEXT = re.compile(r"^(.+) \((-?\d+),(-?\d+)\) -> \((-?\d+),(-?\d+)\)$")
SINK = re.compile(r"^Info:\s+Sink\s+(\S+)$")
SUMMARY = re.compile(r"^Info: (-?\d+\.\d+) ns logic, (-?\d+\.\d+) ns routing$")


def split_pin(text):
    if "." not in text:
        raise TimingError("'%s' is not a cell.port name" % text)
    return tuple(text.rsplit(".", 1))


def read_path(lines, index, title):
    """Steps of one path report from line index on, and the line after it."""
    steps = []
    total = 0.0
    complete = False
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.strip() in ("", "Info:"):
            break
        step = STEP.match(line)
        if step:
            kind, current, running, label, text = step.groups()
            entry = {"type": kind, "delay": float(current), "total": float(running)}
            if label == "Net":
                net = NET_TEXT.match(text)
                if not net:
                    raise TimingError("log line %d: net step does not parse" % index)
                entry["net"] = net.group(1)
            else:
                entry["cell"], entry["port"] = split_pin(text)
            # Three figures rounded to 10 ps each
            if abs(total + entry["delay"] - entry["total"]) > 0.016:
                raise TimingError("log line %d: running total %.2f does not follow"
                                  % (index, entry["total"]))
            total = entry["total"]
            steps.append(entry)
            continue
        sink = SINK.match(line)
        if sink:
            if not steps or "net" not in steps[-1]:
                raise TimingError("log line %d: sink without a net" % index)
            steps[-1]["cell"], steps[-1]["port"] = split_pin(sink.group(1))
            continue
        if SUMMARY.match(line):
            complete = True
            continue
        if re.match(r"^Info:\s+type curr\s+total name$", line) or \
           re.match(r"^Info:\s+Defined in:$", line) or re.match(r"^Info:\s{20,}\S+$", line):
            continue
        raise TimingError("log line %d in a path report does not parse: %s"
                          % (index, line.strip()))
    if not complete or not steps:
        raise TimingError("log path '%s' ends early" % title)
    if any("cell" not in step for step in steps):
        raise TimingError("log path '%s' has a net without a sink" % title)
    return steps, index


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise TimingError("log %s: %s" % (path, error))


def parse_log(path):
    """Last critical path of every clock, as lists of steps."""
    lines = read_log(path)
    paths = {}
    index = 0
    while index < len(lines):
        match = SECTION.match(lines[index])
        index += 1
        if not match:
            continue
        title = match.group(2)
        key = None
        if match.group(1) == "clock":
            clock = re.fullmatch(r"'([^']+)' \((\w+) -> (\w+)\)", title)
            if not clock:
                raise TimingError("log line %d: clock section '%s' does not parse" % (index, title))
            key = (clock.group(1), clock.group(2), clock.group(3))
        steps, index = read_path(lines, index, title)
        if key is not None:
            paths[key] = steps
    return paths


HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_SECTION = re.compile(r"^(?:ERROR|Warning|Info): Hold/min time violation for "
                          r"(clock|path) '([^']+)'(?: -> '([^']+)')?:$")


def parse_holds(path):
    """nextpnr's count of hold violations and the paths it prints."""
    lines = read_log(path)
    routed = [number for number, line in enumerate(lines) if line == "Info: Routing complete."]
    if not routed:
        raise TimingError("log %s does not show routing complete" % path)
    count = None
    shown = []
    index = routed[-1]
    while index < len(lines):
        line = lines[index]
        index += 1
        match = HOLD_COUNT.match(line)
        if match:
            if count is not None:
                raise TimingError("log line %d: a second hold count after routing" % index)
            count = int(match.group(1))
            continue
        match = HOLD_SECTION.match(line)
        if not match:
            if "Hold/min time violation" in line:
                raise TimingError("log line %d: hold line does not parse: %s" % (index, line))
            continue
        if count is None:
            raise TimingError("log line %d: hold path without a violation count" % index)
        steps, index = read_path(lines, index, match.group(2))
        if steps[-1]["type"] != "hold":
            raise TimingError("log line %d: hold path does not end in a hold step" % index)
        launch = match.group(2)
        capture = match.group(3) or launch
        shown.append({"launch": launch, "capture": capture, "steps": steps})
    return count or 0, shown


def load_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise TimingError("report %s does not parse: %s" % (path, error))
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise TimingError("report %s lacks its %s section (run nextpnr with "
                              "--detailed-timing-report)" % (path, section))
    # nextpnr 0.11 lists, for every net into an endpoint, the earliest and
    # latest arrival at the endpoint from each launching clock.
    arrivals = defaultdict(list)
    earliest = defaultdict(list)
    try:
        for entry in report["detailed_net_timings"]:
            for end in entry["endpoints"]:
                delay = end["delay"]
                latest = max(delay) if isinstance(delay, list) else delay
                first = min(delay) if isinstance(delay, list) else delay
                arrivals[(end["cell"], end["port"])].append(
                    (float(latest), entry["event"], end["event"]))
                earliest[(end["cell"], end["port"])].append(
                    (float(first), entry["event"], end["event"]))
        constraints = {net: float(value["constraint"]) for net, value in report["fmax"].items()
                       if "constraint" in value}
        critical = []
        for path in report["critical_paths"]:
            steps = []
            for step in path["path"]:
                entry = {"type": step["type"], "delay": float(step["delay"])}
                entry["cell"], entry["port"] = step["to"]["cell"], step["to"]["port"]
                entry["from"] = (step["from"]["cell"], step["from"]["port"])
                if step["type"] == "routing":
                    entry["net"] = step["net"]
                steps.append(entry)
            critical.append((path["from"], path["to"], steps))
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        raise TimingError("report %s does not parse: %s" % (path, error))
    return arrivals, earliest, constraints, critical


# ===========================================================================
# Calibration of cell delays from the critical paths
# ===========================================================================
def check_log_against_report(log_paths, critical):
    """The log and the report must come from the same run."""
    by_clock = {}
    for launch, capture, steps in critical:
        first, second = launch.split(" ", 1), capture.split(" ", 1)
        if len(first) == 2 and len(second) == 2 and first[1] == second[1]:
            by_clock[(first[1], first[0], second[0])] = steps
    for key, log_steps in log_paths.items():
        steps = by_clock.get(key)
        if steps is None:
            raise TimingError("report has no critical path for %s (%s -> %s) that the log shows"
                              % key)
        if len(steps) != len(log_steps):
            raise TimingError("critical path of %s has %d steps in the log and %d in the report"
                              % (key[0], len(log_steps), len(steps)))
        for mine, theirs in zip(log_steps, steps):
            if (mine["type"], mine["cell"], mine["port"]) != \
               (theirs["type"], theirs["cell"], theirs["port"]) or \
               abs(mine["delay"] - theirs["delay"]) > 0.006:
                raise TimingError("critical path of %s differs between log and report at %s.%s"
                                  % (key[0], mine["cell"], mine["port"]))
    missing = set(by_clock) - set(log_paths)
    if missing:
        raise TimingError("log lacks the critical path of %s that the report shows"
                          % sorted(missing)[0][0])
    return by_clock


def learn_delays(critical, netlist, model):
    """Take every cell delay that nextpnr's own critical paths show."""
    changed = {}
    for _, _, steps in critical:
        for step in steps:
            if step["type"] not in ("logic", "clk-to-q", "setup"):
                continue
            if step["cell"] not in netlist.cells:
                raise TimingError("critical path cell %s is not in the netlist" % step["cell"])
            roles = classify(step["cell"], netlist.cells[step["cell"]], model)
            pin = roles.get(step["port"])
            if pin is None:
                continue
            if step["type"] == "logic":
                source = roles.get(step["from"][1])
                if source is None or source.kind is None or source.kind == "RAMW":
                    continue
                key = (source.kind, arc_group(source.kind, step["from"][1]),
                       arc_group(source.kind, step["port"]))
                table = model.comb
            elif pin.kind is not None and pin.role in ("launch", "capture"):
                key = (pin.kind, pin.group)
                table = model.clock_to_out if pin.role == "launch" else model.setup
            else:
                continue
            if key in changed and abs(changed[key][1] - step["delay"]) > 1e-4:
                raise TimingError("critical paths give %s two delays, %.3f and %.3f ns"
                                  % ("/".join(key), changed[key][1], step["delay"]))
            if key not in changed:
                changed[key] = (table.get(key), step["delay"])
            table[key] = step["delay"]
    return {key: pair for key, pair in changed.items()
            if pair[0] is None or abs(pair[0] - pair[1]) > 5e-4}


# ===========================================================================
# Timing graph
# ===========================================================================
def net_delays(netlist, routing, net, sinks, ends=None):
    """(sink, end, delay) of the routed net to each of its sinks."""
    text = netlist.routing.get(net)
    if not text:
        raise TimingError("net %s has no ROUTING attribute" % net)
    delays, routed = routing.tree(net, text)
    result = []
    for number, sink in enumerate(sinks):
        wires = [wire for wire in pin_wires(netlist.cells[sink[0]], sink[1]) if wire in delays]
        if wires:
            delay = delays[wires[0]]
        elif not routed:
            delay = 0.0
        else:
            raise TimingError("no wire of %s.%s is in the routing of net %s"
                              % (sink[0], sink[1], net))
        result.append((sink, None if ends is None else ends[number], delay))
    return result


class Graph:
    def __init__(self, netlist, routing, model):
        self.pins = []
        self.index = {}
        self.next = defaultdict(list)
        for name, cell in netlist.cells.items():
            roles = classify(name, cell, model)
            for port, pin in roles.items():
                if pin.role in ("in", "out", "launch", "capture"):
                    self.index[(name, port)] = len(self.pins)
                    self.pins.append(pin)
            for source, target, delay in cell_arcs(cell, roles, model.comb):
                self.next[self.index[(name, source)]].append(
                    (self.index[(name, target)], delay, None))

        # Nets from their routing, without asynchronous ends
        self.nets = 0
        for net, (driver, port) in netlist.driver.items():
            start = self.index.get((driver, port))
            if start is None or self.pins[start].role not in ("out", "launch"):
                continue
            ends = [(sink, self.index[sink]) for sink in netlist.sinks.get(net, [])
                    if sink in self.index and self.pins[self.index[sink]].role in ("in", "capture")]
            if not ends:
                continue
            for sink, end, delay in net_delays(netlist, routing, net, [sink for sink, _ in ends],
                                               [end for _, end in ends]):
                self.next[start].append((end, delay, net))
            self.nets += 1
        self.order = self.sort()

    def sort(self):
        count = [0] * len(self.pins)
        for edges in self.next.values():
            for target, _, _ in edges:
                count[target] += 1
        ready = [pin for pin in range(len(self.pins)) if count[pin] == 0]
        order = []
        while ready:
            pin = ready.pop()
            order.append(pin)
            for target, _, _ in self.next.get(pin, ()):
                count[target] -= 1
                if count[target] == 0:
                    ready.append(target)
        self.looped = len(self.pins) - len(order)
        return order

    def propagate(self, clock, edge):
        """Latest arrival at every pin from launches on one clock edge."""
        arrival = {}
        previous = {}
        for pin_id, pin in enumerate(self.pins):
            if pin.role == "launch" and pin.clock == clock and pin.edge == edge:
                arrival[pin_id] = pin.value
        for pin_id in self.order:
            time = arrival.get(pin_id)
            if time is None:
                continue
            for target, delay, net in self.next.get(pin_id, ()):
                if time + delay > arrival.get(target, float("-inf")):
                    arrival[target] = time + delay
                    previous[target] = (pin_id, delay, net)
        return arrival, previous

    def trace(self, pin_id, previous):
        """Pins from launch to capture, each with the delay and net into it."""
        hops = []
        delay, net = 0.0, None
        while True:
            step = previous.get(pin_id)
            if step is None:
                hops.append((pin_id, 0.0, None))
                break
            hops.append((pin_id, step[1], step[2]))
            pin_id = step[0]
        hops.reverse()
        return hops


# ===========================================================================
# Paths
# ===========================================================================
HIERARCHY = re.compile(r"\.(?![^\[]*\])")


def unit_of(cell, depth):
    parts = HIERARCHY.split(cell)[:-1]
    return ".".join(parts[:depth]) if parts else "(top)"


def short_name(cell, width=32):
    leaf = HIERARCHY.split(cell)[-1]
    if len(leaf) > width:
        leaf = leaf[:10] + ".." + leaf[-(width - 12):]
    return leaf


class Path:
    def __init__(self, graph, endpoint, arrival, previous, required, launch_edge, depth):
        pin = graph.pins[endpoint]
        self.hops = graph.trace(endpoint, previous)
        self.graph = graph
        self.total = arrival + pin.value
        self.slack = required - self.total
        self.start = graph.pins[self.hops[0][0]].cell
        self.end = pin.cell
        self.end_port = pin.port
        self.edges = (launch_edge, pin.edge)
        self.route = sum(delay for _, delay, net in self.hops if net is not None)
        self.levels = sum(1 for _, _, net in self.hops[1:] if net is None)
        self.pair = "%s -> %s" % (unit_of(self.start, depth), unit_of(self.end, depth))

    def chain(self):
        """Cells of the path, each after the net delay that reaches it."""
        words = []
        unit = None
        for pin_id, delay, net in self.hops:
            if net is None and words:
                continue
            cell = self.graph.pins[pin_id].cell
            here = unit_of(cell, 9)
            label = short_name(cell)
            if here != unit:
                label = "%s:%s" % (here, label)
                unit = here
            if net is not None:
                words.append("%.2f>" % delay)
            words.append(label)
        return " ".join(words)


def analyse(graph, periods, depth):
    """Worst path to every endpoint, for paths within one clock."""
    launches = sorted({(pin.clock, pin.edge) for pin in graph.pins if pin.role == "launch"})
    results = defaultdict(dict)
    arrivals = {}
    for clock, edge in launches:
        arrival, previous = graph.propagate(clock, edge)
        arrivals[(clock, edge)] = arrival
        for pin_id, time in arrival.items():
            pin = graph.pins[pin_id]
            if pin.role != "capture" or pin.clock != clock:
                continue
            if clock not in periods:
                raise TimingError("clock %s has paths but no target period, give --period"
                                  % clock)
            required = periods[clock] * (1.0 if pin.edge == edge else 0.5)
            slack = required - time - pin.value
            best = results[clock].get(pin_id)
            if best is None or slack < best.slack:
                results[clock][pin_id] = Path(graph, pin_id, time, previous, required, edge,
                                              depth)
    return results, arrivals


def check_against(graph, clock_paths, arrivals, steps, clock, edges, tolerance):
    """Worst path against nextpnr's critical path of the same clock."""
    total = steps[-1]["total"]
    end = (steps[-1]["cell"], steps[-1]["port"])
    candidates = [path for path in clock_paths.values() if path.edges == edges]
    if not candidates:
        return False, "nextpnr %.2f ns, tool finds no %s -> %s path" % ((total,) + edges)
    worst = max(candidates, key=lambda path: path.total)
    message = "nextpnr %.2f ns to %s, tool %.2f ns to %s" % (total, end[0], worst.total,
                                                             worst.end)
    if abs(worst.total - total) > tolerance:
        return False, message + ", %.2f ns apart" % (worst.total - total)
    if worst.end != end[0]:
        # Equal paths into several bits of one register are common, so
        # nextpnr's end cell only has to be among the tool's worst.
        end_id = graph.index.get(end)
        arrival = arrivals.get((clock, edges[0]), {}).get(end_id)
        if arrival is None or abs(arrival + graph.pins[end_id].value - worst.total) > 0.001:
            return False, message + ", different end cell"
        message += ", nextpnr's end cell ties"
    return True, message


def replay(netlist, routing, steps):
    """Largest difference between nextpnr's net delays on a path and the tool's."""
    largest = 0.0
    for step in steps:
        if step["type"] != "routing":
            continue
        sink = (step["cell"], step["port"])
        if sink not in netlist.sinks_of(step["net"]):
            raise TimingError("critical path net %s does not reach %s.%s in the netlist"
                              % ((step["net"],) + sink))
        (_, _, delay), = net_delays(netlist, routing, step["net"], [sink])
        largest = max(largest, abs(delay - step["delay"]))
    return largest


def compare_arrivals(graph, results, reported):
    """Tool's latest arrival at every endpoint against nextpnr's detailed report."""
    timed = set()
    differ = []
    for clock, paths in results.items():
        for pin_id, path in paths.items():
            pin = graph.pins[pin_id]
            timed.add((pin.cell, pin.port))
            theirs = reported.get((pin.cell, pin.port))
            if not theirs:
                raise TimingError("endpoint %s.%s on net %s is missing from the detailed report"
                                  % (pin.cell, pin.port, path.hops[-1][2]))
            mine = path.total - pin.value
            gap = min(abs(mine - latest) for latest, _, _ in theirs)
            if gap > 0.002:
                differ.append((gap, "%s.%s" % (pin.cell, pin.port)))

    # Endpoints that nextpnr times within one clock must all be timed here too
    untimed = sorted("%s.%s" % key for key, entries in reported.items() if key not in timed and
                     any(launch == capture and launch != "<async>"
                         for _, launch, capture in entries))
    differ.sort(reverse=True)
    return len(timed), differ, untimed


# ===========================================================================
# Hold
# ===========================================================================
# nextpnr takes hold times from the Trellis database at the slow corner, and
# zero for the I/O registers and for a pin the database does not list.
HOLD_CELLS = {
    "TRELLIS_FF":   "SLOGICB",
    "TRELLIS_COMB": "SDPRAME",
    "DP16KD":       "DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG",
    "MULT18X18D":   "MULT18X18D:REGS=OUTPUT",
}


def load_hold_times(root):
    path = os.path.join(root, "ECP5", "timing", "speed_8", "cells.json")
    table = {}
    try:
        with open(path) as handle:
            data = json.load(handle)
        for kind, entry_name in HOLD_CELLS.items():
            for entry in data[entry_name]:
                if entry["type"] == "SetupHold":
                    key = (kind, entry["pin"])
                    table[key] = max(table.get(key, 0.0), entry["hold"][2] / 1000.0)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        raise TimingError("Trellis cell timing %s does not parse: %s" % (path, error))
    return table


def hold_time(table, cell, port):
    kind = cell["type"]
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return 0.0
    if kind not in HOLD_CELLS:
        raise TimingError("no hold time known for %s pin %s" % (kind, port))
    names = [port, port_group(port), port_group(port) + "0"]
    if kind in ("TRELLIS_FF", "TRELLIS_COMB"):
        names.insert(0, port + cell["bel"][-1])
    for name in names:
        if (kind, name) in table:
            return table[(kind, name)]
    return 0.0


class ClockTree:
    """Routed arrival of a clock at a register's clock pin."""

    def __init__(self, netlist, routing):
        self.netlist = netlist
        self.routing = routing
        self.trees = {}

    @staticmethod
    def is_global(net):
        return net.startswith("$glbnet$")

    def arrival(self, cell_name, clock_port):
        cell = self.netlist.cells[cell_name]
        net = cell["ports"].get(clock_port)
        if net is None:
            raise TimingError("register %s has no net on %s" % (cell_name, clock_port))
        # nextpnr gives a promoted clock no delay on the global network, and
        # its hold report is matched only so.
        if self.is_global(net):
            return 0.0
        # Out of context a clock comes from a port of the unit, and nextpnr
        # leaves it unrouted and ideal
        text = self.netlist.routing.get(net)
        if text is not None and not text.strip() and net not in self.netlist.driver:
            return 0.0
        if net not in self.trees:
            if not text:
                raise TimingError("clock net %s has no ROUTING attribute" % net)
            self.trees[net] = self.routing.tree(net, text)[0]
        delays = self.trees[net]
        for wire in pin_wires(cell, clock_port):
            if wire in delays:
                return delays[wire]
        raise TimingError("no wire of %s.%s is in the routing of clock %s"
                          % (cell_name, clock_port, net))


def event_clock(event):
    edge, _, clock = event.partition(" ")
    return (clock, edge) if clock else (None, None)


def analyse_hold(graph, earliest, periods, holds, clocks, netlist):
    """Worst hold slack of every endpoint launched and captured on one clock."""
    results = defaultdict(dict)
    untimed = set()
    for (cell, port), entries in earliest.items():
        for first, launch, capture in entries:
            launch_clock, launch_edge = event_clock(launch)
            capture_clock, capture_edge = event_clock(capture)
            if launch_clock is None or launch_clock != capture_clock:
                continue
            pin_id = graph.index.get((cell, port))
            if pin_id is None or graph.pins[pin_id].role != "capture":
                untimed.add("%s.%s" % (cell, port))
                continue
            pin = graph.pins[pin_id]
            skew = clocks.arrival(cell, pin.clock_port)
            slack = first - skew - hold_time(holds, netlist.cells[cell], port)
            if launch_edge != capture_edge:
                slack += periods.get(capture_clock, 0.0) / 2
            best = results[capture_clock].get(pin_id)
            if best is None or slack < best:
                results[capture_clock][pin_id] = slack
    return results, sorted(untimed)


def check_holds(graph, hold_results, clocks, count, shown):
    """Tool's hold slacks against the violations that nextpnr prints."""
    problems = []
    cross = 0
    for path in shown:
        if path["launch"] != path["capture"]:
            cross += 1
            continue
        steps = path["steps"]
        end = (steps[-1]["cell"], steps[-1]["port"])
        clock = event_clock(path["capture"])[0]
        pin_id = graph.index.get(end)
        mine = hold_results.get(clock, {}).get(pin_id)
        if mine is None:
            problems.append("%s.%s has no hold slack in the tool" % end)
            continue
        if abs(mine - steps[-1]["total"]) > 0.015:
            problems.append("%s.%s nextpnr %.2f ns, tool %.3f ns" % (end + (steps[-1]["total"],
                                                                      mine)))
        launch = [step for step in steps if step["type"] == "clk-to-q"]
        if launch:
            start = graph.pins[graph.index[(launch[0]["cell"], launch[0]["port"])]]
            skew = clocks.arrival(start.cell, start.clock_port) - \
                clocks.arrival(end[0], graph.pins[pin_id].clock_port)
            printed = sum(step["delay"] for step in steps if step["type"] == "clk-skew")
            if abs(skew - printed) > 0.006:
                problems.append("%s.%s clock skew nextpnr %.2f ns, tool %.3f ns"
                                % (end + (printed, skew)))
    negative = sum(1 for paths in hold_results.values() for slack in paths.values() if slack < 0)
    message = "nextpnr prints %d violations (%d shown, %d across clocks), tool finds %d" % (
        count, len(shown), cross, negative)
    if negative != count - cross:
        problems.append("counts differ")
    if problems:
        message += ", " + "; ".join(problems[:3])
    return not problems, message


# ===========================================================================
# Report
# ===========================================================================
def parse_periods(items, known):
    periods = dict(known)
    for item in items:
        name, _, value = item.rpartition("=")
        try:
            period = float(value)
        except ValueError:
            raise TimingError("--period %s is not CLOCK=NS" % item)
        matches = [net for net in known if name and name in net] or [name]
        for net in matches:
            periods[net] = period
    return periods


def main(argv=None):
    parser = argparse.ArgumentParser(description="Failing paths of a routed nextpnr-ecp5 run.")
    parser.add_argument("--netlist", required=True, help="routed JSON from --write")
    parser.add_argument("--report", required=True,
                        help="JSON from --report with --detailed-timing-report")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="target period, CLOCK being part of the clock net name")
    parser.add_argument("--paths", type=int, default=30, help="worst paths per clock")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels of a unit")
    parser.add_argument("--pairs", type=int, default=40, help="rows of the unit-pair table")
    parser.add_argument("--tolerance", type=float, default=0.3,
                        help="largest difference from nextpnr's worst path (ns)")
    parser.add_argument("--trellis-db", help="Project Trellis database folder")
    args = parser.parse_args(argv)
    try:
        return run(args)
    except TimingError as error:
        print("timing_paths: FAIL %s" % error)
        return 2


def run(args):
    log_paths = parse_log(args.log)
    reported, earliest, constraints, critical = load_report(args.report)
    report_paths = check_log_against_report(log_paths, critical)
    hold_count, hold_shown = parse_holds(args.log)
    netlist = Netlist(args.netlist)
    trellis = find_trellis(args.trellis_db)
    routing = Routing(trellis)

    model = Model()
    for key, (table, seen) in sorted(learn_delays(critical, netlist, model).items()):
        print("note: %s taken as %.3f ns from the critical paths, table %s"
              % ("/".join(key), seen, "none" if table is None else "%.3f" % table))
    graph = Graph(netlist, routing, model)
    if graph.looped:
        raise TimingError("%d pins lie on combinational loops and cannot be timed"
                          % graph.looped)

    # Clock skew on fabric clocks, launch later and capture later
    clocks = ClockTree(netlist, routing)
    for pin in graph.pins:
        if pin.role in ("launch", "capture") and not ClockTree.is_global(pin.clock):
            delay = clocks.arrival(pin.cell, pin.clock_port)
            pin.value += delay if pin.role == "launch" else -delay
    periods = parse_periods(args.period, {net: 1000.0 / value
                                          for net, value in constraints.items() if value > 0})
    results, arrivals = analyse(graph, periods, args.depth)

    # Calibration
    checks = []
    for (clock, launch, capture), steps in sorted(log_paths.items()):
        good, message = check_against(graph, results.get(clock, {}), arrivals, steps, clock,
                                      (launch, capture), args.tolerance)
        hop = replay(netlist, routing, report_paths[(clock, launch, capture)])
        if hop > 0.002:
            good = False
            message += ", a net delay differs by %.3f ns" % hop
        checks.append((clock, good, message))
    for clock in sorted(set(results) - {clock for clock, _, _ in checks}):
        checks.append((clock, False, "the log has no critical path of this clock"))
    compared, differ, untimed = compare_arrivals(graph, results, reported)
    message = "%d endpoints against the detailed report, %d differ by more than 2 ps" % (
        compared, len(differ))
    if differ:
        message += ", most %.3f ns at %s" % differ[0]
    if untimed:
        message += ", %d timed by nextpnr only (%s)" % (len(untimed), untimed[0])
    checks.append(("arrivals", not untimed and (not differ or differ[0][0] <= args.tolerance),
                   message))

    # Hold, from nextpnr's earliest arrivals
    hold_results, hold_untimed = analyse_hold(graph, earliest, periods, load_hold_times(trellis),
                                              clocks, netlist)
    good, message = check_holds(graph, hold_results, clocks, hold_count, hold_shown)
    if hold_untimed:
        good = False
        message += ", %d endpoints are not registers here (%s)" % (len(hold_untimed),
                                                                   hold_untimed[0])
    missing = sorted(set(results) - set(hold_results))
    if missing:
        good = False
        message += ", no earliest arrivals for %s" % missing[0]
    checks.append(("hold", good, message))

    # Clocks
    print("Clocks")
    print("  %-26s %9s %10s %8s %9s %8s %9s" % ("clock", "target", "period", "worst",
                                               "total", "failing", "endpoints"))
    for clock in sorted(results):
        slacks = [path.slack for path in results[clock].values()]
        failing = [slack for slack in slacks if slack < 0]
        print("  %-26s %5.1f MHz %7.3f ns %8.2f %9.1f %8d %9d" % (
            clock, 1000.0 / periods[clock], periods[clock], min(slacks), sum(failing),
            len(failing), len(slacks)))
    print("Hold")
    print("  %-26s %8s %9s %9s  %s" % ("clock", "worst", "negative", "endpoints",
                                        "clock arrival"))
    for clock in sorted(hold_results):
        slacks = list(hold_results[clock].values())
        print("  %-26s %8.3f %9d %9d  %s" % (
            clock, min(slacks), sum(1 for slack in slacks if slack < 0), len(slacks),
            "global, taken as zero" if ClockTree.is_global(clock) else "routed"))
    print("Calibration against nextpnr's critical paths")
    for clock, good, message in checks:
        print("  %-4s %-26s %s" % ("ok" if good else "FAIL", clock, message))

    # Unit pairs
    pairs = defaultdict(list)
    for clock, paths in results.items():
        for path in paths.values():
            if path.slack < 0:
                pairs[(clock, path.pair)].append(path.slack)
    ranked = sorted(pairs.items(), key=lambda item: (-len(item[1]), min(item[1])))
    print("Failing endpoints by unit pair")
    print("  %-26s %7s %8s  %s" % ("clock", "count", "worst", "start unit -> end unit"))
    for (clock, pair), slacks in ranked[:args.pairs]:
        print("  %-26s %7d %8.2f  %s" % (clock, len(slacks), min(slacks), pair))
    if len(ranked) > args.pairs:
        print("  and %d more pairs" % (len(ranked) - args.pairs))

    # Worst paths
    for clock in sorted(results) if args.paths > 0 else []:
        paths = sorted(results[clock].values(), key=lambda path: path.slack)[:args.paths]
        print("Worst %d paths of %s" % (len(paths), clock))
        print("  %4s %7s %7s %6s %6s  %s" % ("rank", "slack", "total", "levels", "route",
                                           "start -> end"))
        for rank, path in enumerate(paths, 1):
            edges = "" if path.edges[0] == path.edges[1] else "  (%s -> %s)" % path.edges
            print("  %4d %7.2f %7.2f %6d %5.0f%%  %s -> %s.%s%s" % (
                rank, path.slack, path.total, path.levels, 100.0 * path.route / path.total,
                path.start, path.end, path.end_port, edges))
            print("       %s" % path.chain())

    failed = sum(1 for _, good, _ in checks if not good)
    print("%d passed, %d failed" % (len(checks) - failed, failed))
    return 1 if failed or not checks else 0


if __name__ == "__main__":
    sys.exit(main())
