#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fault_inject.py : upset campaigns on triplicated state and SECDED RAMs
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import dataclasses
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
RTL = ROOT / "rtl"
BENCHES = ROOT / "tb" / "fault"

FLOPS = ("$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$sdffce")
LATCHES = ("$dlatch", "$adlatch", "$dlatchsr")

# Times at which every bit is upset in a full run, and random bit pairs
# beside the neighbouring ones in every sampled RAM word
FULL_TIMES = 4
RANDOM_PAIRS = 4


class Slots:
    """Processors shared by every build, elaboration and simulation, so that
    --jobs bounds them all."""

    def __init__(self, count):
        self.count = count
        self.free = count
        self.condition = threading.Condition()

    def take(self, wanted):
        wanted = max(1, min(wanted, self.count))
        slots = self

        class Held:
            def __enter__(self):
                with slots.condition:
                    slots.condition.wait_for(lambda: slots.free >= wanted)
                    slots.free -= wanted
                return wanted

            def __exit__(self, *error):
                with slots.condition:
                    slots.free += wanted
                    slots.condition.notify_all()

        return Held()


SLOTS = Slots(max(1, (os.cpu_count() or 2) - 1))


# ===========================================================================
# Campaigns
# ===========================================================================
@dataclasses.dataclass
class Campaign:
    name: str
    kind: str                    # tmr or secded
    bench: str                   # testbench top module in tb/fault
    unit: str                    # module under test
    path: str                    # clean instance inside the testbench
    parameters: dict
    clock: str                   # injection clock port, upsets land on its falling edge
    targets: str                 # regular expression on flop paths (tmr) or memory paths (secded)
    copy: str = r""              # group 1 names the copy of a tmr target
    compare_clocks: tuple = ()
    settle: int = 64             # clean cycles before the first upset
    window: int = 20000          # cycles an upset may take to be removed
    corrected: tuple = ()        # secded flag outputs
    uncorrectable: tuple = ()
    words: int = 4               # sampled words per memory
    full_words: int = 16
    plant: str = r""             # unprotected registers for the planted escape
    bench_parameters: tuple = ()
    bench_file: str = ""         # testbench source, tb/fault/<bench>.sv unless given
    build_alone: bool = False    # own build even where another campaign shares the testbench
    build_jobs: int = 2          # compilers for its build
    full_only: bool = False      # run with --full or when named, its build is long
    pace: int = 100              # cycles an upset takes, to size the processes
    rewritten: bool = False      # no scrubber: a word put right without a flag was rewritten
    drift: str = r""             # scrub walk state that may stay behind after a repair
    drift_tail: int = 4000       # cycles outputs are still compared once only drift is left
    voted: tuple = ()            # outputs of 3 x W bits, field k from copy k, voted by the consumer
    exposed: str = r""           # single registers of the controller interface, planted run only
    tables: tuple = ()

    def clocks(self):
        return self.compare_clocks or (self.clock,)


def campaigns(tables):
    twiddle = str(tables / "twiddle")
    sine = str(tables / "phase" / "phase_sine.hex")
    return [
        # -------------------------------------------------------------------
        # Triplicated state
        # -------------------------------------------------------------------
        Campaign("ctl_regfile", "tmr", "fault_ctl_tb", "ctl_regfile", "registers",
                 {"LOG2N": 6}, "clk", r"^lane\[\d\]\.", r"^lane\[(\d)\]",
                 settle=200, window=200),
        Campaign("ctl_sequencer", "tmr", "fault_ctl_tb", "ctl_sequencer", "sequencer",
                 {"LOG2N": 6}, "clk", r"^lane\[\d\]\.", r"^lane\[(\d)\]",
                 settle=200, window=200, plant=r"^stage_"),
        Campaign("ctl_scrub", "tmr", "fault_ctl_tb", "ctl_scrub", "scrub",
                 {"RAMS": 2, "ADDRESS_WIDTH": 12, "PERIOD_LOG2": 6,
                  "DEPTHS": "32'h0800_0A69"}, "clk", r"^lane\[\d\]\.", r"^lane\[(\d)\]",
                 settle=200, window=200),
        Campaign("mem_ingest", "tmr", "fault_mem_tb", "mem_ingest", "movers.ingest",
                 {"LOG2N": 6}, "clk", r"^copy\[\d\]\.", r"^copy\[(\d)\]",
                 settle=300, window=400, plant=r"^(tag|head|tail|count)",
                 exposed=r"^write_word$",
                 voted=("request", "walk_slot", "walk_range", "walk_index", "flush", "write_push")),
        Campaign("mem_pass", "tmr", "fault_mem_tb", "mem_pass", "movers.pass",
                 {"LOG2N": 6}, "clk", r"^copy\[\d\]\.", r"^copy\[(\d)\]",
                 compare_clocks=("clk", "core_clk"), settle=300, window=400,
                 plant=r"^(group_|valid_|visit_words)",
                 exposed=r"^write_word$",
                 voted=("read_request", "read_walk_slot", "read_walk_range", "read_walk_index",
                        "read_flush", "read_credit", "write_request", "write_walk_slot",
                        "write_walk_range", "write_walk_index", "write_flush", "write_push")),
        Campaign("mem_drain", "tmr", "fault_mem_tb", "mem_drain", "movers.drain",
                 {"LOG2N": 6, "ADDRESS_WIDTH": 9}, "clk", r"^copy\[\d\]\.", r"^copy\[(\d)\]",
                 compare_clocks=("clk", "core_clk"), settle=300, window=400,
                 plant=r"^abandon",
                 voted=("request", "walk_slot", "walk_range", "walk_index", "flush", "credit")),
        # READ_LATENCY as sdram_controller passes it (9 + OUTPUT_STAGES), or
        # the copies under test run out of step with the bench's controller
        Campaign("sdram_control", "tmr", "fault_mem_tb", "sdram_control",
                 "controller.core.control",
                 {"LOG2N": 6, "POWERUP_CYCLES": 200, "READ_LATENCY": 11}, "clk", r"^copy\[\d\]\.",
                 r"^copy\[(\d)\]", settle=300, window=400,
                 voted=("link", "queue_write", "write_select")),
        Campaign("fft_tmr", "tmr", "fault_fft_tb", "fft_unit", "transform",
                 {"LOG2N": 6, "TWIDDLE_DIR": f'"{twiddle}"'}, "clk",
                 r"(^|\.)u_copy_[abc]\.", r"\.u_copy_([abc])\.",
                 settle=40, window=2000, plant=r"^u_core\.g_stage\[0\]\.u_stage\.", tables=("twiddle",)),
        Campaign("seed_tmr", "tmr", "fault_seed_tb", "phase_seed_table", "seed_table",
                 {"LOG2N": 6}, "clk", r"(^|\.)u_(copy|wrap)_[abc]\.",
                 r"\.?u_(?:copy|wrap)_([abc])\.", settle=40, window=400,
                 plant=r"^(held_data|row_low)$"),
        Campaign("sine_tmr", "tmr", "fault_sine_tb", "phase_sine_table", "sine_table",
                 {"TABLE_FILE": f'"{sine}"'}, "clk", r"(^|\.)u_copy_[abc]\.",
                 r"\.u_copy_([abc])\.", settle=40, window=400, tables=("phase",)),
        Campaign("exponent_tmr", "tmr", "fault_exponent_tb", "core_exponent_sets", "sets",
                 {"LOG2N": 6}, "clk", r"(^|\.)u_copy_[abc]\.", r"\.u_copy_([abc])\.",
                 settle=600, window=400),
        Campaign("expander_tmr", "tmr", "fault_expander_tb", "phase_expander", "expander",
                 {"LOG2N": 8}, "clk", r"(^|\.)u_copy_[abc]\.", r"\.u_copy_([abc])\.",
                 settle=37200, window=400),
        # The core passes run under the core smoke testbench, fed with a
        # random block and take table written by core_inputs()
        Campaign("core_pass12_tmr", "tmr", "core_smoke_tb", "core_pass12", "u_pass12",
                 {"LOG2N": 6, "TWIDDLE_DIR": f'"{twiddle}"', "TABLE_DIR": f'"{tables / "phase"}"'},
                 "clk", r"(^|\.)u_copy_[abc]\.", r"\.u_copy_([abc])\.", settle=40, window=3000,
                 build_alone=True, build_jobs=6, full_only=True,
                 tables=("twiddle", "phase"), bench_file="tb/unit/core_smoke/core_smoke_tb.v",
                 bench_parameters=(("LOG2N", 6), ("TWIDDLE_DIR", f'"{twiddle}"'),
                                   ("TABLE_DIR", f'"{tables / "phase"}"'))),
        Campaign("core_pass3_tmr", "tmr", "core_smoke_tb", "core_pass3", "u_pass3",
                 {"LOG2N": 6, "TWIDDLE_DIR": f'"{twiddle}"'},
                 "clk", r"(^|\.)u_copy_[abc]\.", r"\.u_copy_([abc])\.", settle=40, window=3000,
                 build_alone=True, build_jobs=6,
                 compare_clocks=("clk", "out_clk"),
                 tables=("twiddle", "phase"), bench_file="tb/unit/core_smoke/core_smoke_tb.v",
                 bench_parameters=(("LOG2N", 6), ("TWIDDLE_DIR", f'"{twiddle}"'),
                                   ("TABLE_DIR", f'"{tables / "phase"}"'))),
        # -------------------------------------------------------------------
        # SECDED RAMs
        # -------------------------------------------------------------------
        Campaign("twiddle_secded", "secded", "fault_fft_tb", "fft_unit", "transform",
                 {"LOG2N": 10, "TWIDDLE_DIR": f'"{twiddle}"'}, "clk",
                 r"table_words$", settle=40, window=3000, pace=500,
                 corrected=("table_corrected",), uncorrectable=("table_error",),
                 words=2, full_words=8, tables=("twiddle",),
                 bench_parameters=(("LOG2N", 10), ("LINES", 12))),
        Campaign("seed_secded", "secded", "fault_seed_tb", "phase_seed_table", "seed_table",
                 {"LOG2N": 6}, "clk", r"^u_ram\.memory$", settle=2000, window=30000, pace=8000,
                 corrected=("corrected",), uncorrectable=("uncorrectable",), drift=r"^u_scrub_control\.",
                 words=2, full_words=12),
        Campaign("sine_secded", "secded", "fault_sine_tb", "phase_sine_table", "sine_table",
                 {"TABLE_FILE": f'"{sine}"'}, "clk", r"memory$", settle=40, window=40000, pace=8000,
                 corrected=("corrected",), uncorrectable=("uncorrectable",), drift=r"^(u_scrub_control\.|scrub_|u_ram\.b_read_data$|held$|stale$)",
                 words=2, full_words=12, tables=("phase",)),
        Campaign("exponent_secded", "secded", "fault_exponent_tb", "core_exponent_sets", "sets",
                 {"LOG2N": 6}, "clk", r"memory$", settle=600, window=3000, pace=300,
                 corrected=("corrected",), uncorrectable=("uncorrectable", "pass_error",
                                                           "drain_error"),
                 words=1, full_words=6),
        Campaign("expander_secded", "secded", "fault_expander_tb", "phase_expander", "expander",
                 {"LOG2N": 8}, "clk", r"^state$", settle=37200, window=3000, pace=300, rewritten=True,
                 corrected=("corrected",), uncorrectable=("uncorrectable",), words=3, full_words=12),
        Campaign("presence_secded", "secded", "fault_presence_tb", "mem_presence", "presence",
                 {"LOG2N": 6, "SCRUB_PERIOD": 4}, "clk", r"^memory$", settle=200, window=3000, pace=4500,
                 corrected=("corrected",), uncorrectable=("uncorrectable", "read_uncorrectable"),
                 drift=r"^(timer|reading|found_|repair|touched|scrub_|port_a_)",
                 words=3, full_words=16),
    ]


# ===========================================================================
# Elaboration
# ===========================================================================
@dataclasses.dataclass
class Variable:
    path: str        # inside the unit, as the testbench names it
    width: int
    words: int = 0   # 0 for a register, the depth for a memory
    offset: int = 0  # lowest index of a register or first address of a memory
    upto: bool = False
    writable: bool = True

    def index(self, position):
        return self.offset + (self.width - 1 - position if self.upto else position)


@dataclasses.dataclass
class Design:
    inputs: list
    outputs: list
    registers: list
    memories: list
    unnamed: list
    latches: list
    skipped: list = dataclasses.field(default_factory=list)
    fields: dict = dataclasses.field(default_factory=dict)  # voted port: register bit behind each bit


def elaborate(campaign, folder):
    """Flops and memories of every instance under the unit, from Yosys."""
    # Modules come from the RTL folder by name, so that a file being edited
    # elsewhere in it does not stop the campaign. SYNTHESIS is undefined so
    # that the netlist holds the registers that the simulation runs, such as
    # the fabric product registers in place of MULT18X18D.
    script = folder / "elaborate.ys"
    netlist = folder / "unit.il"
    overrides = " ".join(f"-G {name}={value}" for name, value in campaign.parameters.items())
    script.write_text("\n".join([
        f"read_slang {RTL / (campaign.unit + '.v')} -y {RTL} --libext .v --top {campaign.unit} "
        f"-U SYNTHESIS {overrides}",
        "proc",
        "memory_collect",
        f"write_rtlil {netlist}",
    ]) + "\n")
    with SLOTS.take(1):
        result = subprocess.run(["yosys", "-q", "-l", str(folder / "elaborate.log"), "-s", str(script)],
                                capture_output=True, text=True, cwd=folder)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed: {(result.stderr or result.stdout).strip()[-400:]}")
    modules, top = read_rtlil(netlist.read_text())
    if top is None:
        raise RuntimeError("no top module in the elaborated unit")

    inputs, outputs = [], []
    for name, wire in sorted(modules[top]["wires"].items(), key=lambda item: item[1]["port"]):
        if wire["direction"] == "input":
            inputs.append((name, wire["width"]))
        elif wire["direction"] == "output":
            outputs.append((name, wire["width"]))
        elif wire["direction"]:
            raise RuntimeError(f"port {name} is {wire['direction']}, which the harness cannot follow")

    design = Design(inputs, outputs, [], [], [], [])
    walk(modules, top, "", design)

    # Ports that carry one field per copy are voted before they are compared
    if campaign.kind == "tmr":
        copies = sorted({copy_of(campaign, variable.path) for variable in design.registers + design.memories
                         if re.search(campaign.targets, variable.path)} - {"-"})
        design.fields = per_copy_ports(campaign, modules[top], outputs, copies)
    return design


def read_rtlil(text):
    """Modules of an RTLIL file: wires, cells with parameters and connections."""
    modules, top, module, cell, attributes = {}, None, None, None, {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "attribute":
            attributes[words[1]] = words[2] if len(words) > 2 else ""
        elif keyword == "module":
            module = {"wires": {}, "cells": {}}
            modules[words[1]] = module
            if attributes.get("\\top") == "1":
                top = words[1]
            attributes = {}
        elif keyword == "wire" and module is not None and cell is None:
            wire = {"width": 1, "offset": 0, "upto": False, "direction": "", "port": 0}
            position = 1
            while position < len(words) - 1:
                option = words[position]
                if option in ("width", "offset"):
                    wire[option] = int(words[position + 1])
                    position += 2
                elif option in ("input", "output", "inout"):
                    wire["direction"] = option
                    wire["port"] = int(words[position + 1])
                    position += 2
                else:
                    wire["upto"] = wire["upto"] or option == "upto"
                    position += 1
            module["wires"][unescape(words[-1])] = wire
            attributes = {}
        elif keyword == "cell":
            cell = {"type": words[1], "parameters": {}, "connections": {}}
            module["cells"][unescape(words[2])] = cell
            attributes = {}
        elif keyword == "parameter" and cell is not None:
            cell["parameters"][words[1].lstrip("\\")] = " ".join(words[2:])
        elif keyword == "connect" and cell is not None:
            cell["connections"][words[1].lstrip("\\")] = " ".join(words[2:])
        elif keyword == "connect" and module is not None:
            module.setdefault("connects", []).append(line.strip()[len("connect"):].strip())
        elif keyword == "end":
            if cell is not None:
                cell = None
            else:
                module = None
    return modules, top


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def rtlil_width(select):
    """Bits in an RTLIL slice such as [7:4] or [3]."""
    bounds = [int(value) for value in select.strip("[]").split(":")]
    return abs(bounds[0] - bounds[-1]) + 1


def rtlil_number(text):
    text = text.strip().strip('"')
    if "'" in text:
        width, digits = text.split("'", 1)
        return int(digits.lstrip("s"), 2)
    return int(text)


def sigspec_wires(text):
    """Wire names in an RTLIL signal, with constants and slices dropped."""
    return [unescape(token) for token in re.findall(r"[\\$][^\s{}]+", text)
            if not re.fullmatch(r"\[[\d:]+\]", token)]


# Yosys registers the address, data and enable of a memory write in a
# clocked block, and the locals of a function called there. In the source
# these are the write and the call themselves, so they hold no state.
ARTIFACTS = ("$memwr$", "$mem2reg_rd$", "$mem2reg_wr$", "$mem2bits$")


def artifact(name):
    return name.startswith(ARTIFACTS) or "$func$" in name


def public(name):
    return not name.startswith("$") and re.fullmatch(
        r"[A-Za-z_][\w$]*(\[\d+\])*(\.[A-Za-z_][\w$]*(\[\d+\])*)*", name)


def source_names():
    """Functions, tasks and loop indices of the RTL, which Yosys keeps in flops."""
    functions, indices = set(), set()
    for path in RTL.glob("*.v"):
        text = path.read_text(errors="replace")
        for match in re.finditer(r"\bfunction\s+(?:automatic\s+)?(?:signed\s+)?"
                                 r"(?:integer\s+|\[[^\]]*\]\s*)?(\w+)", text):
            functions.add(match.group(1))
        for match in re.finditer(r"\btask\s+(?:automatic\s+)?(\w+)", text):
            functions.add(match.group(1))
        for match in re.finditer(r"\bfor\s*\(\s*(\w+)\s*=", text):
            indices.add(match.group(1))
    return functions, indices


def constant(text):
    return re.fullmatch(r"\s*(\d+|\d+'[01xz]+)\s*", text) is not None


def walk(modules, module_name, prefix, design):
    module = modules[module_name]
    functions, indices = source_names()
    found = {}
    elements = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        element = re.fullmatch(r"\$driver\$(.+)\[(\d+)\]", cell_name)
        if kind in modules:
            walk(modules, kind, f"{prefix}{cell_name}.", design)
        elif kind in FLOPS and element and element.group(1) in module["wires"]:
            # Slang names the flops of an unpacked array by element, where a
            # packed slice would carry a range
            width = sum(rtlil_width(chunk) for chunk in re.findall(r"\[[\d:]+\]",
                                                                    cell["connections"].get("Q", "")))
            elements.setdefault(element.group(1), {})[int(element.group(2))] = width
        elif kind in FLOPS:
            # A loop index in a clocked block ends on the same value every
            # clock and a function local is written before it is read, so
            # neither holds state that an upset could outlive
            if constant(cell["connections"].get("D", "")):
                design.skipped.append(f"{prefix}{cell_name} (constant input)")
                continue
            for wire_name in sigspec_wires(cell["connections"].get("Q", "")):
                if any(part.split("[")[0] in functions for part in wire_name.split(".")[:-1]):
                    design.skipped.append(f"{prefix}{wire_name} (function local)")
                elif wire_name.split(".")[-1] in indices and module["wires"].get(wire_name, {}).get("width") == 32:
                    design.skipped.append(f"{prefix}{wire_name} (loop index)")
                elif public(wire_name) and wire_name in module["wires"]:
                    found[wire_name] = module["wires"][wire_name]
                elif not artifact(wire_name):
                    design.unnamed.append(f"{prefix}{cell_name} ({wire_name})")
        elif kind in LATCHES:
            wires = sigspec_wires(cell["connections"].get("Q", ""))
            if wires and all(any(part.split("[")[0] in functions for part in wire.split(".")[:-1])
                             for wire in wires):
                design.skipped.append(f"{prefix}{wires[0]} (function local)")
            else:
                design.latches.append(f"{prefix}{cell_name} ({' '.join(wires)})")
        elif kind == "$mem_v2":
            parameters = cell["parameters"]
            memory_name = parameters["MEMID"].strip('"').lstrip("\\")
            design.memories.append(Variable(
                f"{prefix}{memory_name}", rtlil_number(parameters["WIDTH"]),
                rtlil_number(parameters["SIZE"]), rtlil_number(parameters["OFFSET"]),
                writable=rtlil_number(parameters["WR_PORTS"]) > 0))
    for wire_name, wire in sorted(found.items()):
        if wire_name not in elements:
            design.registers.append(Variable(f"{prefix}{wire_name}", wire["width"], offset=wire["offset"],
                                             upto=wire["upto"]))
    for wire_name, widths in sorted(elements.items()):
        low, high = min(widths), max(widths)
        if len(set(widths.values())) != 1 or len(widths) != high - low + 1:
            design.unnamed.append(f"{prefix}{wire_name} (array with uneven elements)")
            continue
        design.memories.append(Variable(f"{prefix}{wire_name}", widths[low], high - low + 1, low))


# ===========================================================================
# Per-copy ports
# ===========================================================================
SIGNAL_TOKEN = re.compile(r"\{|\}|\[\d+(?::\d+)?\]|\d+'[01xzm-]*|[\\$]\S+|-?\d+")

# Cells whose output bit i depends on bit i of these inputs only, and on
# every bit of the select
BITWISE = {"$buf": ("A",), "$pos": ("A",), "$not": ("A",), "$and": ("A", "B"), "$or": ("A", "B"),
           "$xor": ("A", "B"), "$xnor": ("A", "B"), "$mux": ("A", "B"), "$bwmux": ("A", "B")}
CELL_OUTPUTS = ("Y", "Q", "RD_DATA", "X", "CO")


def signal_bits(tokens, wires):
    """One RTLIL signal from the front of tokens, as bits from bit 0 up.
    A bit is (wire, internal index) or None for a constant."""
    token = tokens.pop(0)
    if token == "{":
        chunks = []
        while tokens[0] != "}":
            chunks.append(signal_bits(tokens, wires))
        tokens.pop(0)
        return [bit for chunk in reversed(chunks) for bit in chunk]
    if "'" in token:
        return [None] * int(token.split("'")[0])
    if re.fullmatch(r"-?\d+", token):
        return [None] * 32
    name = unescape(token)
    wire = wires[name]
    if tokens and tokens[0].startswith("["):
        bounds = [int(value) for value in tokens.pop(0).strip("[]").split(":")]
        if wire["upto"]:
            internal = [wire["offset"] + wire["width"] - 1 - bound for bound in bounds]
        else:
            internal = [bound - wire["offset"] for bound in bounds]
        return [(name, index) for index in range(min(internal), max(internal) + 1)]
    return [(name, index) for index in range(wire["width"])]


def parse_signal(text, wires):
    tokens = SIGNAL_TOKEN.findall(text)
    bits = signal_bits(tokens, wires)
    if tokens:
        raise RuntimeError(f"unparsed RTLIL signal '{text[:80]}'")
    return bits


def fan_in(module):
    """Per driven bit: the bits it is computed from, or a state element
    (register bit or memory) or an input port that ends the cone."""
    wires = module["wires"]
    sources = {}
    for name, wire in wires.items():
        if wire["direction"] == "input":
            for index in range(wire["width"]):
                sources[(name, index)] = ("input", name, index)
    for text in module.get("connects", []):
        tokens = SIGNAL_TOKEN.findall(text)
        left, right = signal_bits(tokens, wires), signal_bits(tokens, wires)
        for target, source in zip(left, right):
            if target is not None:
                sources[target] = [source] if source is not None else []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        ports = {port: parse_signal(text, wires) for port, text in cell["connections"].items()}
        outputs = [port for port in ports if port in CELL_OUTPUTS]
        if kind in FLOPS or kind in LATCHES:
            for bit in ports.get("Q", []):
                if bit is not None:
                    sources[bit] = ("state",) + bit
            continue
        if kind == "$mem_v2":
            memory = cell["parameters"]["MEMID"].strip('"').lstrip("\\")
            for bit in ports.get("RD_DATA", []):
                if bit is not None:
                    sources[bit] = ("state", memory, -1)
            continue
        inputs = [bit for port, bits in ports.items() if port not in outputs for bit in bits
                  if bit is not None]
        for port in outputs:
            for position, bit in enumerate(ports[port]):
                if bit is None:
                    continue
                if kind in BITWISE and port == "Y":
                    chosen = [bit for bit in ports.get("S", []) if bit is not None]
                    for operand in BITWISE[kind]:
                        bits = ports.get(operand, [])
                        signed = rtlil_number(cell["parameters"].get(f"{operand}_SIGNED", "0")) if \
                            f"{operand}_SIGNED" in cell["parameters"] else 0
                        if position < len(bits):
                            chosen.append(bits[position])
                        elif bits and signed:
                            chosen.append(bits[-1])
                    sources[bit] = [source for source in chosen if source is not None]
                else:
                    sources[bit] = inputs
    return sources


def cone(sources, start, memo):
    """State elements and input bits behind one bit."""
    stack, open_bits = [(start, False)], set()
    while stack:
        bit, expanded = stack.pop()
        if bit in memo or (bit in open_bits and not expanded):
            continue
        driver = sources.get(bit, [])
        if isinstance(driver, tuple):
            memo[bit] = frozenset([driver])
        elif expanded:
            found = set()
            for source in driver:
                found |= memo.get(source, frozenset())
            memo[bit] = frozenset(found)
        else:
            open_bits.add(bit)
            stack.append((bit, True))
            stack.extend((source, False) for source in driver if source not in memo)
    return memo[start]


def per_copy_ports(campaign, module, outputs, copies):
    """Checks the campaign's voted ports against the netlist. A voted port
    of width 3 W must carry in bits k W to k W + W - 1 only state of copy k,
    and an output that does so must be voted. Returns the register bits
    that drive the fields one to one, per port and field bit."""
    sources = fan_in(module)
    memo = {}
    widths = dict(outputs)
    problems = []
    drivers = {}
    voted = set(campaign.voted)
    for name in campaign.voted:
        if name not in widths:
            problems.append(f"voted port {name} is not an output of {campaign.unit}")
        elif widths[name] % 3:
            problems.append(f"voted port {name} is {widths[name]} bits wide, not three fields")
    for name, width in outputs:
        if width % 3 or (name not in voted and not campaign.copy):
            continue
        field = width // 3
        cones = [cone(sources, (name, index), memo) for index in range(width)]
        wrong = []
        for index, items in enumerate(cones):
            for item in sorted(items):
                copy = copy_of(campaign, item[1]) if item[0] == "state" else "-"
                if item[0] == "input" or copy == "-" or len(copies) != 3 or copy != copies[index // field]:
                    wrong.append(f"bit {index} from {item[1]}" + (f"[{item[2]}]" if item[2] >= 0 else ""))
                    break
        carries = any(cones)
        if name in voted and wrong:
            problems.append(f"voted port {name} is not one field per copy: {', '.join(wrong[:3])}")
        elif name not in voted and carries and not wrong:
            problems.append(f"port {name} carries one field per copy and is not voted in the campaign")
        elif name in voted:
            drivers[name] = [next(iter(items)) if len(items) == 1 and next(iter(items))[2] >= 0 else None
                             for items in cones]
    if problems:
        raise RuntimeError("; ".join(problems))
    return drivers


# ===========================================================================
# Targets
# ===========================================================================
@dataclasses.dataclass
class Upset:
    bits: list          # (variable index, word, bit) per flipped bit
    label: str
    copy: str = ""
    group: str = ""
    identity: int = 0
    probe: bool = False
    hold: bool = False   # kept wrong for the whole window
    spread: bool = False  # planted in two copies, to be reported as SPREAD
    copy_index: int = -1


def copy_of(campaign, path):
    match = re.search(campaign.copy, path) if campaign.copy else None
    return match.group(1) if match else "-"


def tmr_upsets(campaign, variables):
    upsets = []
    for index, variable in enumerate(variables):
        if not re.search(campaign.targets, variable.path) or (variable.words and not variable.writable):
            continue
        copy = copy_of(campaign, variable.path)
        match = re.search(campaign.copy, variable.path) if campaign.copy else None
        group = variable.path[:match.start(1)] + "*" + variable.path[match.end(1):] if match else variable.path
        for word in range(variable.offset, variable.offset + variable.words) if variable.words else [0]:
            select = f"[{word}]" if variable.words else ""
            for position in range(variable.width):
                bit = position if variable.words else variable.index(position)
                upsets.append(Upset([(index, word, bit)], f"{variable.path}{select}[{bit}]", copy,
                                    f"{group}{select}[{bit}]"))
    return upsets


def sample_words(variable, count, generator):
    if count >= variable.words:
        return list(range(variable.words))
    chosen = {0, variable.words - 1}
    while len(chosen) < count:
        chosen.add(generator.randrange(variable.words))
    return sorted(chosen)[:count]


def secded_upsets(campaign, variables, word_count, generator):
    singles, doubles = [], []
    for index, variable in enumerate(variables):
        if not variable.words or not variable.writable or not re.search(campaign.targets, variable.path):
            continue
        for word in sample_words(variable, word_count, generator):
            address = variable.offset + word
            for position in range(variable.width):
                singles.append(Upset([(index, address, position)],
                                     f"{variable.path}[{address}][{position}]"))
            pairs = [(position, position + 1) for position in range(0, variable.width - 1, 2)]
            pairs += [tuple(sorted(generator.sample(range(variable.width), 2)))
                      for _ in range(RANDOM_PAIRS)]
            for first, second in pairs:
                doubles.append(Upset([(index, address, first), (index, address, second)],
                                     f"{variable.path}[{address}][{first},{second}]"))
    return singles, doubles


# ===========================================================================
# Harness
# ===========================================================================
def variable_select(variable):
    # A one-bit register may be declared without a range
    bit = "[position]" if variable.width > 1 else ""
    return f"[word]{bit}" if variable.words else bit


def bench_overrides(parameters):
    if not parameters:
        return ""
    return "#(" + ", ".join(f".{name}({value})" for name, value in parameters) + ") "


def harness_module(campaign, design, variables):
    """One block of the harness: the injected instance of a unit beside the
    clean one in the testbench, its upset list and its checks."""
    golden = f"fault_top.bench.{campaign.path}"
    lines = [f"module fault_{campaign.name};", ""]

    # Injected instance, fed from the inputs of the clean one
    for name, width in design.outputs:
        lines.append(f"    wire [{width - 1}:0] unit_out_{name};")
    overrides = ", ".join(f".{name}({value})" for name, value in campaign.parameters.items())
    lines.append(f"    {campaign.unit} #({overrides}) faulty (")
    connections = [f"        .{name}({golden}.{name})" for name, _ in design.inputs]
    connections += [f"        .{name}(unit_out_{name})" for name, _ in design.outputs]
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")

    # Ports of one field per copy are voted bitwise, as their consumer does
    compared = compared_ports(campaign, design)
    compare_width = sum(width for _, width, _ in compared)
    for name, width, voted in compared:
        if not voted:
            continue
        for side, signal in (("golden", f"{golden}.{name}"), ("faulty", f"unit_out_{name}")):
            fields = [f"{signal}[{k * width + width - 1}:{k * width}]" for k in range(3)]
            lines.append(f"    wire [{width - 1}:0] {side}_voted_{name} = ({fields[0]} & {fields[1]}) | "
                         f"({fields[0]} & {fields[2]}) | ({fields[1]} & {fields[2]});")
    lines.append(f"    wire [{compare_width - 1}:0] golden_outputs = {{" + ", ".join(
        f"golden_voted_{name}" if voted else f"{golden}.{name}" for name, _, voted in compared) + "};")
    lines.append(f"    wire [{compare_width - 1}:0] faulty_outputs = {{" + ", ".join(
        f"faulty_voted_{name}" if voted else f"unit_out_{name}" for name, _, voted in compared) + "};")

    # Field k of every voted port, unvoted, for the checks on each copy
    field_width = sum(width for _, width, voted in compared if voted)
    for k in range(3):
        for side, prefix in (("golden", f"{golden}."), ("faulty", "unit_out_")):
            parts = [f"{prefix}{name}[{k * width + width - 1}:{k * width}]"
                     for name, width, voted in compared if voted] or ["1'b0"]
            lines.append(f"    wire [{max(1, field_width) - 1}:0] {side}_field_{k} = {{{', '.join(parts)}}};")
    corrected = " | ".join(f"(|unit_out_{name})" for name in campaign.corrected) or "1'b0"
    uncorrectable = " | ".join(f"(|unit_out_{name})" for name in campaign.uncorrectable) or "1'b0"
    lines.append(f"    wire harness_corrected     = {corrected};")
    lines.append(f"    wire harness_uncorrectable = {uncorrectable};")
    lines.append("")

    def case_function(header, default, arms):
        lines.append(header)
        lines.append(default)
        lines.append("        case (target)")
        lines.extend(arms)
        lines.append("            default: ;")
        lines.append("        endcase")
        lines.append("    endfunction" if header.lstrip().startswith("function") else "    endtask")
        lines.append("")

    # Flip, check and copy every variable by number
    case_function("    task automatic flip(input integer target, input integer word, input integer position);",
                  "        if (target < 0 || target >= %d) unknown_target = 1'b1;" % len(variables),
                  [f"            {index}: faulty.{v.path}{variable_select(v)} = "
                   f"~faulty.{v.path}{variable_select(v)};" for index, v in enumerate(variables)])
    case_function("    function automatic bit differs(input integer target, input integer word, "
                  "input integer position);", "        differs = 1'b0;",
                  [f"            {index}: differs = faulty.{v.path}{variable_select(v)} != "
                   f"{golden}.{v.path}{variable_select(v)};" for index, v in enumerate(variables)])
    case_function("    function automatic bit variable_equal(input integer target, input integer word);",
                  "        variable_equal = 1'b1;",
                  [f"            {index}: variable_equal = faulty.{v.path}{'[word]' if v.words else ''} == "
                   f"{golden}.{v.path}{'[word]' if v.words else ''};" for index, v in enumerate(variables)])

    case_function("    function automatic logic [1023:0] golden_value(input integer target, input integer word);",
                  "        golden_value = '0;",
                  [f"            {index}: golden_value = {golden}.{v.path}{'[word]' if v.words else ''};"
                   for index, v in enumerate(variables)])

    def drifting(variable):
        return bool(campaign.drift and re.search(campaign.drift, variable.path))

    def compare_all(name, skip_drift, result):
        lines.append(f"    function automatic {result} {name};")
        lines.append("        integer word;")
        lines.append(f"        {name} = {'-1' if result == 'integer' else chr(39) + '1'};")
        ordered = [pair for pair in enumerate(variables) if not drifting(pair[1])]
        if not skip_drift:
            ordered += [pair for pair in enumerate(variables) if drifting(pair[1])]
        for index, variable in ordered:
            value = str(index) if result == "integer" else "1'b0"
            guard = f"{name} < 0 && " if result == "integer" else ""
            if variable.words:
                if not variable.writable:
                    continue
                lines.append(f"        for (word = {variable.offset}; word < {variable.offset + variable.words}; "
                             "word = word + 1)")
                lines.append(f"            if ({guard}faulty.{variable.path}[word] != {golden}.{variable.path}[word])")
                lines.append(f"                {name} = {value};")
            else:
                lines.append(f"        if ({guard}faulty.{variable.path} != {golden}.{variable.path})")
                lines.append(f"            {name} = {value};")
        lines.append("    endfunction")
        lines.append("")

    # All state but one variable, for a copy that waits for its enable
    lines.append("    function automatic bit others_equal(input integer target);")
    lines.append("        integer word;")
    lines.append("        others_equal = 1'b1;")
    for index, variable in enumerate(variables):
        if variable.words:
            if not variable.writable:
                continue
            lines.append(f"        if (target != {index})")
            lines.append(f"            for (word = {variable.offset}; word < {variable.offset + variable.words}; "
                         "word = word + 1)")
            lines.append(f"                if (faulty.{variable.path}[word] != {golden}.{variable.path}[word])")
            lines.append("                    others_equal = 1'b0;")
        else:
            lines.append(f"        if (target != {index} && faulty.{variable.path} != {golden}.{variable.path})")
            lines.append("            others_equal = 1'b0;")
    lines.append("    endfunction")
    lines.append("")

    compare_all("first_difference", False, "integer")
    compare_all("state_equal", False, "bit")
    compare_all("state_equal_but_drift", True, "bit")

    lines.append("    task automatic copy_state;")
    lines.append("        integer word;")
    for variable in design.registers:
        lines.append(f"        faulty.{variable.path} = {golden}.{variable.path};")
    for variable in design.memories:
        if variable.writable:
            lines.append(f"        for (word = {variable.offset}; word < {variable.offset + variable.words}; "
                         "word = word + 1)")
            lines.append(f"            faulty.{variable.path}[word] = {golden}.{variable.path}[word];")
    lines.append("    endtask")
    lines.append("")

    # Hold a bit at the inverse of the clean value, a register never rewritten
    case_function("    task automatic hold(input integer target, input integer word, input integer position);",
                  "",
                  [f"            {index}: faulty.{v.path}{variable_select(v)} = "
                   f"~{golden}.{v.path}{variable_select(v)};" for index, v in enumerate(variables)])

    compare_edges = " or ".join(f"posedge {golden}.{name}" for name in campaign.clocks())
    lines.append(HARNESS_BODY.format(name=campaign.name, secded="1'b1" if campaign.kind == "secded" else "1'b0",
                                     clock=f"{golden}.{campaign.clock}", compare_edges=compare_edges,
                                     window=campaign.window,
                                     width=max(compare_width, 3 * max(1, field_width)),
                                     drift="1'b1" if campaign.drift else "1'b0",
                                     drift_tail=campaign.drift_tail,
                                     rewritten="1'b1" if campaign.rewritten else "1'b0",
                                     hold_block=HOLD_BLOCK.format(clock=f"{golden}.{campaign.clock}")
                                     if design.fields else ""))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_top(bench, bench_parameters, blocks, folder):
    lines = [
        "// ---------------------------------------------------------------------------",
        "// fault_top.sv : upset harness written by tools/fault_inject.py",
        "// ---------------------------------------------------------------------------",
        "`timescale 1ns / 1ps",
        "",
        "module fault_top;",
        "",
        f"    {bench} {bench_overrides(bench_parameters)}bench ();",
        "",
    ]
    lines += [f"    fault_{name} {name} ();" for name in blocks]
    lines += ["", "endmodule", ""]
    lines += [blocks[name] for name in blocks]
    (folder / "fault_top.sv").write_text("\n".join(lines))


HOLD_BLOCK = """\
    // A held bit is also put back 1 ps after every rising edge, so that the
    // register shows no rewritten value at any check, as if never written
    always @(posedge {clock}) begin
        #0.001;
        if (running != 0 && held(next))
            for (int k = 0; k < field(next, 2); k++)
                hold(field(next, 3 + 3 * k), field(next, 4 + 3 * k), field(next, 5 + 3 * k));
    end

"""

HARNESS_BODY = """\
    // =======================================================================
    // Upset list, twelve words an entry: id, earliest cycle, bit count and
    // three (variable, word, bit) triples
    // =======================================================================
    localparam ENTRY = 12;

    reg  [31:0] upsets [0:ENTRY*16384-1];
    integer     count;
    integer     log;
    integer     next;
    integer     cycle;
    integer     started;
    integer     running;
    integer     mismatch_cycle;
    integer     drift_since;
    reg         mismatch;
    reg         spread;
    reg         check_deposit;
    reg         deposit_failed;
    reg         seen_corrected;
    reg         seen_uncorrectable;
    reg         flagged_with_mismatch;
    reg         overwritten;
    reg [1023:0] snapshot;
    reg         unknown_target;
    reg         settled;
    reg [{width}-1:0] difference;
    string      list_file;
    string      log_file;

    localparam SECDED = {secded};
    localparam WINDOW = {window};
    localparam DRIFT  = {drift};
    localparam DRIFT_TAIL = {drift_tail};
    localparam REWRITTEN = {rewritten};

    initial begin
        count          = 0;
        next           = 0;
        cycle          = 0;
        running        = 0;
        mismatch       = 1'b0;
        spread         = 1'b0;
        check_deposit  = 1'b0;
        deposit_failed = 1'b0;
        unknown_target = 1'b0;
        settled        = 1'b0;
        if (!$value$plusargs("{name}_list=%s", list_file) || !$value$plusargs("{name}_count=%d", count) ||
            !$value$plusargs("{name}_log=%s", log_file)) begin
            $display("fault_{name}: +{name}_list, +{name}_count and +{name}_log are needed");
            $finish;
        end
        if (count > 0)
            $readmemh(list_file, upsets, 0, ENTRY * count - 1);
        log = $fopen(log_file, "w");
    end

    // The bit count carries a probe flag in bit 8: a probe only checks that
    // the flip took and is then undone by the next copy. Bit 9 holds the
    // flipped bits wrong for the whole window, and bits 15:12 give the
    // upset copy plus one, 0 for state outside the copies.
    function automatic integer field(input integer entry, input integer index);
        field = index == 2 ? upsets[entry * ENTRY + 2] & 255 : upsets[entry * ENTRY + index];
    endfunction

    function automatic bit probe(input integer entry);
        probe = upsets[entry * ENTRY + 2][8];
    endfunction

    function automatic bit held(input integer entry);
        held = upsets[entry * ENTRY + 2][9];
    endfunction

    function automatic integer upset_copy(input integer entry);
        upset_copy = upsets[entry * ENTRY + 2][15:12] - 1;
    endfunction

    // Fields of voted ports, before the vote
    function automatic bit fields_equal;
        fields_equal = golden_field_0 == faulty_field_0 && golden_field_1 == faulty_field_1 &&
                       golden_field_2 == faulty_field_2;
    endfunction

    function automatic bit other_fields_equal(input integer copy);
        other_fields_equal = (copy == 0 || golden_field_0 == faulty_field_0) &&
                             (copy == 1 || golden_field_1 == faulty_field_1) &&
                             (copy == 2 || golden_field_2 == faulty_field_2);
    endfunction

    function automatic logic [{width}-1:0] field_difference;
        field_difference = {{golden_field_2 ^ faulty_field_2, golden_field_1 ^ faulty_field_1,
                             golden_field_0 ^ faulty_field_0}};
    endfunction

    task automatic finish_upset(input string code, input integer latency);
        $fdisplay(log, "R %0d %s %0d %0d %0d %h %0d", field(next, 0), code, started, latency,
                  mismatch_cycle, difference, code == "PASS" ? -1 : first_difference());
        running = 0;
        next    = next + 1;
    endtask

    // The variables an upset touched are compared first, so that the whole
    // state is compared only once the upset looks removed
    function automatic bit touched_equal;
        touched_equal = 1'b1;
        for (int k = 0; k < field(next, 2); k++)
            if (!variable_equal(field(next, 3 + 3 * k), field(next, 4 + 3 * k)))
                touched_equal = 1'b0;
    endfunction

    function automatic bit converged;
        converged = touched_equal() && state_equal() && fields_equal();
    endfunction

    // A repair may leave a scrub walk a few cycles behind the clean one for
    // good. Outputs are then compared for DRIFT_TAIL more cycles.
    function automatic bit converged_but_drift;
        converged_but_drift = DRIFT && touched_equal() && state_equal_but_drift();
    endfunction

    // Upsets land on the falling edge, between the edges that sample them
    always @(negedge {clock}) begin
        cycle = cycle + 1;

        if (running != 0 && held(next))
            for (int k = 0; k < field(next, 2); k++)
                hold(field(next, 3 + 3 * k), field(next, 4 + 3 * k), field(next, 5 + 3 * k));

        // A word that the clean instance rewrites took the upset away
        // unread, so such an upset tested nothing and goes again later
        if (running != 0 && field(next, 2) != 0 && golden_value(field(next, 3), field(next, 4)) != snapshot)
            overwritten = 1'b1;

        if (running != 0) begin
            if (deposit_failed || unknown_target)
                finish_upset("NODEPOSIT", cycle - started);
            else if (probe(next))
                finish_upset("PROBED", cycle - started);
            else if (SECDED && field(next, 2) == 2 && mismatch && !flagged_with_mismatch)
                finish_upset("UNFLAGGED", cycle - started);
            else if (SECDED && field(next, 2) == 2 && seen_uncorrectable)
                finish_upset("PASS", cycle - started);
            else if (mismatch && !(SECDED && field(next, 2) == 2))
                finish_upset("ESCAPE", cycle - started);
            else if (spread)
                finish_upset("SPREAD", cycle - started);
            else if (SECDED && seen_uncorrectable)
                finish_upset("FALSEDOUBLE", cycle - started);
            else if (converged()) begin
                if (SECDED && field(next, 2) != 0 && !seen_corrected && (overwritten || REWRITTEN))
                    finish_upset("OVERWRITTEN", cycle - started);
                else if (SECDED && field(next, 2) == 2)
                    finish_upset("NOFLAG", cycle - started);
                else if (SECDED && field(next, 2) == 1 && !seen_corrected)
                    finish_upset("NOFLAG", cycle - started);
                else
                    finish_upset("PASS", cycle - started);
            end else if (drift_since == 0 && converged_but_drift()) begin
                if (SECDED && field(next, 2) != 0 && !seen_corrected && overwritten)
                    finish_upset("OVERWRITTEN", cycle - started);
                else if (SECDED && field(next, 2) == 2)
                    finish_upset("NOFLAG", cycle - started);
                else if (SECDED && field(next, 2) == 1 && !seen_corrected)
                    finish_upset("NOFLAG", cycle - started);
                else
                    drift_since = cycle;
            end else if (drift_since != 0 && cycle - drift_since >= DRIFT_TAIL)
                finish_upset("DRIFT", cycle - started);
            else if (drift_since == 0 && cycle - started > WINDOW) begin
                // A copy whose register only loads while its enable is high
                // keeps the upset until then, and nothing else differs. A
                // field of a voted port that still differs is never held,
                // because the vote masks it only while the other two agree.
                if (!fields_equal()) begin
                    difference = field_difference();
                    finish_upset("STUCK", cycle - started);
                end else if (!SECDED && field(next, 2) == 1 && others_equal(field(next, 3)))
                    finish_upset("HELD", cycle - started);
                else
                    finish_upset(SECDED && field(next, 2) == 2 ? "NOFLAG" : "LATENT", cycle - started);
            end
        end

        if (running == 0 && next < count && cycle >= field(next, 1)) begin
            copy_state();
            started            = cycle;
            running            = 1;
            mismatch           = 1'b0;
            spread             = 1'b0;
            mismatch_cycle     = 0;
            difference         = '0;
            seen_corrected     = 1'b0;
            seen_uncorrectable = 1'b0;
            deposit_failed     = 1'b0;
            flagged_with_mismatch = 1'b0;
            drift_since        = 0;
            overwritten        = 1'b0;
            snapshot           = golden_value(field(next, 3), field(next, 4));
            for (int k = 0; k < field(next, 2); k++)
                flip(field(next, 3 + 3 * k), field(next, 4 + 3 * k), field(next, 5 + 3 * k));
            check_deposit = field(next, 2) != 0;
        end
    end

{hold_block}    // Outputs are compared where their consumers sample them
    always @({compare_edges}) begin
        if (running != 0) begin
            if (check_deposit) begin
                check_deposit = 1'b0;
                for (int k = 0; k < field(next, 2); k++)
                    if (!differs(field(next, 3 + 3 * k), field(next, 4 + 3 * k), field(next, 5 + 3 * k)))
                        deposit_failed = 1'b1;
            end
            if (!mismatch && golden_outputs != faulty_outputs) begin
                mismatch              = 1'b1;
                mismatch_cycle        = cycle;
                difference            = golden_outputs ^ faulty_outputs;
                flagged_with_mismatch = seen_uncorrectable || harness_uncorrectable;
            end

            // Only the upset copy's own field may differ
            if (!mismatch && !spread && upset_copy(next) >= 0 && !other_fields_equal(upset_copy(next))) begin
                spread         = 1'b1;
                mismatch_cycle = cycle;
                difference     = field_difference();
            end
            if (harness_corrected)
                seen_corrected = 1'b1;
            if (harness_uncorrectable)
                seen_uncorrectable = 1'b1;
        end
    end

    final begin
        if (running != 0)
            finish_upset(mismatch ? "ESCAPE" : spread ? "SPREAD" : "END", cycle - started);
        $fdisplay(log, "E %0d %0d", cycle, next);
        $fclose(log);
    end
"""


# ===========================================================================
# Build and run
# ===========================================================================
def core_inputs(folder, log2n=6):
    """A random block and take table in the files the core smoke testbench reads."""
    generator = random.Random(12)
    n = 1 << log2n
    words = []
    for _ in range(n * n):
        real, imaginary = (generator.randrange(-2000, 2000) & 0xFFFF for _ in range(2))
        words.append(imaginary << 16 | real)
    (folder / "slot0.hex").write_text("".join(f"{word:08X}\n" for word in words))
    (folder / "missing.hex").write_text("".join("1\n" if line in (5, 6) else "0\n" for line in range(n)))
    (folder / "take.hex").write_text("".join(f"{generator.getrandbits(40):012X}\n"
                                            for _ in range(2601 + n)))
    (folder / "settings.hex").write_text("00000002\n0\n0\n0\n")


def build(bench, bench_file, folder, jobs, tables):
    jobs = max(1, min(jobs, SLOTS.count))
    binary = folder / "obj" / "Vfault_top"
    command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "fast", "--x-initial", "fast",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--top-module", "fault_top", "-Mdir", str(folder / "obj"),
               "-CFLAGS", "-O2", "-CFLAGS", "-std=c++17", "--build-jobs", str(jobs),
               "-y", str(RTL), "-y", str(ROOT / "sim" / "sdram"), "-y", str(ROOT / "sim" / "spi"),
               "+libext+.v+.sv", f"+define+FAULT_TABLES=\"{tables}\"",
               str(folder / "fault_top.sv"), str(ROOT / bench_file) if bench_file else str(BENCHES / f"{bench}.sv")]
    with SLOTS.take(jobs):
        result = subprocess.run(command, capture_output=True, text=True, cwd=folder)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if "%Error" in line or "error:" in line]
        raise RuntimeError("verilator failed: " + " | ".join(errors[:3]))
    return binary


def write_list(path, entries):
    with open(path, "w") as handle:
        for identity, earliest, upset in entries:
            words = [identity, earliest, len(upset.bits) | (256 if upset.probe else 0) |
                     (512 if upset.hold else 0) | (upset.copy_index + 1) << 12]
            for variable, word, position in (upset.bits + [(0, 0, 0)] * 3)[:3]:
                words += [variable, word, position]
            handle.write(" ".join(f"{word:x}" for word in words) + "\n")


def run_lists(binary, folder, tag, plans, names, timeout):
    """One simulation with a list for every block. Returns per block either
    (results, cycles) or an error."""
    arguments = [str(binary)]
    for name in names:
        entries = plans.get(name, [])
        list_path = folder / f"{tag}.{name}.list"
        log_path = folder / f"{tag}.{name}.log"
        write_list(list_path, entries)
        if log_path.exists():
            log_path.unlink()
        arguments += [f"+{name}_list={list_path}", f"+{name}_count={len(entries)}", f"+{name}_log={log_path}"]
    try:
        with SLOTS.take(1):
            result = subprocess.run(arguments, capture_output=True, text=True, timeout=timeout, cwd=folder)
        (folder / f"{tag}.out").write_text(result.stdout + result.stderr)
        failure = None
    except subprocess.TimeoutExpired:
        failure = f"{tag}: time-out after {timeout} s"
    outcomes = {}
    for name in names:
        log_path = folder / f"{tag}.{name}.log"
        if failure:
            outcomes[name] = failure
            continue
        if not log_path.exists():
            outcomes[name] = f"{tag}: no log, simulator exit {result.returncode}"
            continue
        results, end, error = {}, None, None
        for line in log_path.read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "R" and len(fields) == 8:
                results[int(fields[1])] = (fields[2], int(fields[3]), int(fields[4]), int(fields[5]),
                                           fields[6], int(fields[7]))
            elif fields and fields[0] == "E" and len(fields) == 3:
                end = int(fields[1])
            else:
                error = f"{tag}: unparsed log line '{line[:80]}'"
                break
        if error is None and end is None:
            error = f"{tag}: log has no end line"
        outcomes[name] = error if error else (results, end)
    return outcomes


# ===========================================================================
# One testbench build
# ===========================================================================
@dataclasses.dataclass
class Outcome:
    name: str
    line: str
    passed: bool
    failures: list


# Results that show an upset, in the planted and observing runs
REPORTED = ("ESCAPE", "STUCK", "SPREAD")


def schedule(upsets, first, last, processes, offset):
    """Upsets spread over processes, each spread evenly over the run."""
    chunks = [[] for _ in range(processes)]
    for position, upset in enumerate(upsets):
        chunks[position % processes].append((upset.identity, upset))
    plans = []
    for chunk in chunks:
        if not chunk:
            continue
        span = max(1, last - first)
        step = span / len(chunk)
        entries = []
        for order, (position, upset) in enumerate(chunk):
            earliest = first + int((order + offset) * step) % span
            entries.append((position, earliest, upset))
        entries.sort(key=lambda entry: entry[1])
        plans.append(entries)
    return plans


def compared_ports(campaign, design):
    """Outputs compared between the instances: name, compared width and
    whether the port is voted from three fields first."""
    flags = set(campaign.corrected) | set(campaign.uncorrectable)
    return [(name, width // 3 if name in design.fields else width, name in design.fields)
            for name, width in design.outputs if name not in flags]


def differing_ports(block, difference, fields=False):
    """Output ports behind the set bits of the harness's xor of the outputs,
    or of its xor of the unvoted fields, three of them, field 0 lowest."""
    compared = compared_ports(block.campaign, block.design)
    value = int(difference, 16)
    names, position = [], 0
    for k in range(3 if fields else 1):
        for name, width, voted in reversed(compared):
            if fields and not voted:
                continue
            if (value >> position) & ((1 << width) - 1):
                names.append(f"{name} of copy {k}" if fields else name)
            position += width
    return ", ".join(reversed(names)) or "none"


def describe(code, result, upset, variables, block=None):
    _, started, latency, mismatch, difference, different = result
    text = f"{code} {upset.label} at cycle {started}"
    if code in ("ESCAPE", "UNFLAGGED", "SPREAD"):
        ports = differing_ports(block, difference, code == "SPREAD") if block else difference
        verb = "differ" if "," in ports else "differs"
        text += f", {ports} {verb} from cycle {mismatch}"
    elif code == "STUCK":
        ports = differing_ports(block, difference, True) if block else difference
        text += f", {ports} still {'differ' if ',' in ports else 'differs'} after {latency} cycles"
    elif code in ("LATENT", "END", "NOFLAG"):
        text += f", after {latency} cycles"
    if 0 <= different < len(variables):
        text += f", {variables[different].path} differs"
    return text


class Block:
    """A campaign inside a group build: its design, upsets and results."""

    def __init__(self, campaign):
        self.campaign = campaign
        self.name = campaign.name
        self.failures = []
        self.results = {}
        self.upsets = []
        self.error = None


def prepare(block, folder, options):
    campaign = block.campaign
    mode = options.mode
    design = elaborate(campaign, folder / campaign.name)
    variables = design.registers + design.memories
    generator = random.Random(campaign.name)
    copies = []
    if campaign.kind == "tmr":
        upsets = tmr_upsets(campaign, variables)
        copies = sorted({upset.copy for upset in upsets} - {"-"})
        if mode == "plant":
            upsets = planted_upsets(campaign, design, variables, upsets, generator, 24)
        elif mode == "observe":
            upsets = planted_upsets(campaign, design, variables, upsets, generator, None)
    else:
        singles, doubles = secded_upsets(campaign, variables,
                                         campaign.full_words if options.full else campaign.words,
                                         generator)
        upsets = singles + doubles
    if not upsets:
        raise RuntimeError(f"no targets match {campaign.targets}")
    for identity, upset in enumerate(upsets):
        upset.identity = identity
        if campaign.kind == "tmr" and len(copies) == 3 and upset.copy in copies:
            upset.copy_index = copies.index(upset.copy)
    block.design = design
    block.variables = variables
    block.upsets = upsets
    block.module = harness_module(campaign, design, variables)
    for path in design.unnamed:
        block.failures.append(f"UNNAMED flop {path} has no name the harness can deposit on")
    for path in design.latches:
        block.failures.append(f"LATCH {path} is not enumerated")


def check_plan(block, first, last):
    """Null upsets must leave the two instances in step, and every register
    and memory must take a deposit, or the copy between them would miss it."""
    checks = [Upset([], f"null upset {index}") for index in range(40)]
    for index, variable in enumerate(block.variables):
        if variable.words and not variable.writable:
            continue
        bit = (index, variable.offset if variable.words else 0, 0 if variable.words else variable.index(0))
        checks.append(Upset([bit], f"probe of {variable.path}", probe=True))
    for identity, upset in enumerate(checks):
        upset.identity = identity
    return [(upset.identity, first + index * (last - first) // len(checks), upset)
            for index, upset in enumerate(checks)]


def run_plans(binary, folder, tag, plan_sets, names, options, pool, absorb):
    """Runs process j with plan j of every block, in parallel."""
    count = max((len(plans) for plans in plan_sets.values()), default=0)
    futures = {}
    for index in range(count):
        plans = {name: plan_sets[name][index] for name in plan_sets if index < len(plan_sets[name])}
        futures[pool.submit(run_lists, binary, folder, f"{tag}{index}", plans, names, options.timeout)] = plans
    for future in concurrent.futures.as_completed(futures):
        plans = futures[future]
        outcomes = future.result()
        for name, plan in plans.items():
            absorb(name, plan, outcomes[name])


def run_group(group, options, pool, build_folder, tables):
    bench, bench_parameters = group[0].bench, group[0].bench_parameters
    folder = build_folder / (bench + "".join(f"_{name}{value}" for name, value in bench_parameters
                                             if str(value).isdigit()) +
                             (f"_{group[0].name}" if group[0].build_alone else ""))
    folder.mkdir(parents=True, exist_ok=True)
    for old in list(folder.glob("*.log")) + list(folder.glob("*.list")) + list(folder.glob("*.out")):
        old.unlink()
    started = time.time()
    blocks = [Block(campaign) for campaign in group]
    for block in blocks:
        (folder / block.name).mkdir(exist_ok=True)
        try:
            prepare(block, folder, options)
        except (RuntimeError, OSError, ValueError, KeyError) as error:
            block.error = str(error)
    live = [block for block in blocks if block.error is None]
    if live:
        try:
            write_top(bench, bench_parameters, {block.name: block.module for block in live}, folder)
            if bench == "core_smoke_tb":
                core_inputs(folder)
            binary = build(bench, group[0].bench_file, folder,
                           max(block.campaign.build_jobs for block in live), tables)
        except (RuntimeError, OSError) as error:
            for block in live:
                block.error = str(error)
            live = []
    names = [block.name for block in live]
    by_name = {block.name: block for block in live}

    # A clean run gives the length of the stimulus on every injection clock
    spans = {}
    if live:
        outcomes = run_lists(binary, folder, "clean", {}, names, options.timeout)
        for block in live:
            outcome = outcomes[block.name]
            if isinstance(outcome, str):
                block.error = outcome
                continue
            first, last = block.campaign.settle, int(outcome[1] * 0.9)
            if last - first < 100:
                block.error = f"only {outcome[1]} cycles of stimulus"
                continue
            spans[block.name] = (first, last)
        live = [block for block in live if block.error is None]

    # Checks and upsets, every bit at each time offset
    plan_sets = {}
    for block in live:
        first, last = spans[block.name]
        plans = [check_plan(block, first, last)]
        block.checks = {entry[0]: entry[2] for entry in plans[0]}
        times = FULL_TIMES if options.full else 1
        # Each process holds as many upsets as its stimulus has room for
        room = max(1, (last - first) // (2 * block.campaign.pace))
        processes = max(1, min(options.jobs, (len(block.upsets) + 59) // 60),
                        (len(block.upsets) + room - 1) // room)
        for offset_index in range(times):
            plans += schedule(block.upsets, first, last, processes, offset_index / times)
        plan_sets[block.name] = plans
    retry = {block.name: [] for block in live}

    def absorb(name, plan, outcome):
        block = by_name[name]
        if isinstance(outcome, str):
            block.failures.append(outcome)
            return
        for identity, earliest, upset in plan:
            result = outcome[0].get(identity)
            if upset.label.startswith(("null upset", "probe of")) and plan is plan_sets[name][0]:
                wanted = "PROBED" if upset.probe else "PASS"
                if result is None or result[0] != wanted:
                    block.failures.append(f"{upset.label}: {result[0] if result else 'not run'}, "
                                          "the injected instance cannot follow the clean one")
            elif result is None or result[0] in ("END", "OVERWRITTEN"):
                retry[name].append(upset)
            else:
                block.results.setdefault(identity, []).append(result)

    run_plans(binary, folder, "run", plan_sets, names, options, pool, absorb) if live else None

    # Upsets that the stimulus left no room for, or whose word was rewritten
    # unread, go again at other times with fewer to a process, five times
    # at most
    for attempt in range(5):
        pending = {name: upsets for name, upsets in retry.items() if upsets}
        if not pending:
            break
        retry = {name: [] for name in names}
        retry_sets = {}
        for name, upsets in pending.items():
            first, last = spans[name]
            share = max(1, 8 >> attempt)
            retry_sets[name] = schedule(upsets, first, last - (last - first) // 4,
                                        (len(upsets) + share - 1) // share, (attempt + 1) / 7)
        run_plans(binary, folder, f"retry{attempt}_", retry_sets, names, options, pool, absorb)
    for name, upsets in retry.items():
        for upset in upsets:
            by_name[name].failures.append(f"UNTESTED {upset.label}, the stimulus ended first or "
                                          "rewrote the word before reading it, six times")

    seconds = time.time() - started
    return [summarize(block, options.mode, seconds, folder) for block in blocks]


def summarize(block, mode, seconds, folder):
    campaign = block.campaign
    if block.error is not None:
        return Outcome(block.name, f"{block.name}: cannot run ({block.error})", False,
                       [block.error] + block.failures)
    failures = list(block.failures)
    counts = {}
    latencies = []
    observed = []
    for upset in block.upsets:
        for result in block.results.get(upset.identity, []):
            code = result[0]
            counts[code] = counts.get(code, 0) + 1
            if code == "PASS":
                latencies.append(result[2])
            elif mode != "check" and code in REPORTED:
                observed.append(upset)
            elif mode == "check" and code not in ("DRIFT", "HELD"):
                failures.append(describe(code, result, upset, block.variables, block))
    runs = sum(counts.values())
    escapes = counts.get("ESCAPE", 0)
    report = folder / campaign.name
    if mode != "check":
        unreported = [upset.label for upset in block.upsets if upset not in observed]
        line = (f"{campaign.name}: {len(block.upsets)} upsets outside the protection, "
                f"{len(observed)} reported, {len(unreported)} left the outputs unchanged")
        listing = "".join([f"reported {upset.label}\n" for upset in observed] +
                          [f"not reported {label}\n" for label in unreported])
        missed = []
        if mode == "plant":
            # Planted upsets are reported exactly as real escapes would be.
            # One that leaves the outputs alone is only listed in the file,
            # except a held field register, which the harness must report.
            failures = [describe(result[0], result, upset, block.variables, block)
                        for upset in observed for result in block.results[upset.identity]
                        if result[0] in REPORTED]
            missed = [f"HARNESS not reported as {'SPREAD' if upset.spread else 'STUCK'}: {upset.label}"
                      for upset in block.upsets if upset.hold and
                      not any(result[0] == ("SPREAD" if upset.spread else "STUCK")
                              for result in block.results.get(upset.identity, []))]
            held = [upset for upset in block.upsets if upset.hold and not upset.spread]
            spread = [upset for upset in block.upsets if upset.spread]
            exposed = [upset for upset in block.upsets if upset.label.endswith("(single interface register)")]
            if held or spread:
                found = [upset for upset in held + spread if not any(upset.label in text for text in missed)]
                line += (f", {sum(1 for upset in found if not upset.spread)} of {len(held)} held field "
                         f"registers and {sum(1 for upset in found if upset.spread)} of {len(spread)} "
                         "spread fields found")
            if exposed:
                line += (f", {sum(1 for upset in exposed if upset in observed)} of {len(exposed)} "
                         "single interface register bits escaped")
            line += f", {seconds:.0f} s"
            (report / f"{mode}.txt").write_text(line + "\n" + listing +
                                                "".join(f"{failure}\n" for failure in missed + failures))
            # The planted run passes where the harness reported its plants
            return Outcome(campaign.name, line, bool(observed) and not missed and not block.failures,
                           missed + block.failures + failures)
        line += f", {seconds:.0f} s"
        (report / f"{mode}.txt").write_text(line + "\n" + listing)
        return Outcome(campaign.name, line, not failures, failures)
    if campaign.kind == "tmr":
        copies = sorted({upset.copy for upset in block.upsets})
        held = counts.get("HELD", 0)
        line = (f"{campaign.name}: {len(block.upsets)} bits in copies {','.join(copies)}, {runs} upsets, "
                f"{counts.get('PASS', 0)} masked and removed within "
                f"{max(latencies) if latencies else 0} cycles, {held} masked and held by an idle enable, "
                f"{escapes} escaped, {runs - counts.get('PASS', 0) - held - escapes} other, {seconds:.0f} s")
    else:
        singles = sum(1 for upset in block.upsets if len(upset.bits) == 1)
        good = counts.get("PASS", 0) + counts.get("DRIFT", 0)
        line = (f"{campaign.name}: {singles} single and {len(block.upsets) - singles} double errors, "
                f"{runs} upsets, {good} as required ({counts.get('DRIFT', 0)} with the scrub walk "
                f"shifted), {runs - good} not, {seconds:.0f} s")
    (report / "summary.txt").write_text(
        line + "\n" + "".join(f"{failure}\n" for failure in failures) +
        "".join(f"skipped {path}\n" for path in block.design.skipped))
    return Outcome(campaign.name, line, not failures, failures)


def planted_upsets(campaign, design, variables, upsets, generator, sample):
    """Upsets outside the protection: the same bit in all three copies, and
    registers of the unit that are not triplicated. The planted run adds the
    registers behind the first copy's field of every voted port, each held
    wrong for the whole window as if never rewritten, and the single
    registers of the controller interface."""
    planted = []
    groups = {}
    for upset in upsets:
        groups.setdefault(upset.group, []).append(upset)
    triples = [members for members in groups.values() if len(members) == 3]
    if sample is not None:
        triples = generator.sample(triples, min(len(triples), sample))
    for members in triples:
        planted.append(Upset([member.bits[0] for member in members],
                             f"{members[0].group} in all three copies"))
    if sample is None:
        return planted
    for pattern, note in ((campaign.plant, "unprotected"), (campaign.exposed, "single interface register")):
        if not pattern:
            continue
        for index, variable in enumerate(variables):
            if variable.words == 0 and re.search(pattern, variable.path):
                for position in range(variable.width):
                    planted.append(Upset([(index, 0, variable.index(position))],
                                         f"{variable.path}[{variable.index(position)}] ({note})"))

    # Field registers of copy 0, held
    registers = {variable.path: index for index, variable in enumerate(variables) if variable.words == 0}
    held = {}
    for name, drivers in design.fields.items():
        width = len(drivers) // 3
        for position, driver in enumerate(drivers[:width]):
            if driver is not None and driver[1] in registers:
                held.setdefault(driver[1:], f"{name}[{position}]")
    for (path, internal), port in sorted(held.items()):
        variable = variables[registers[path]]
        bit = variable.index(internal)
        planted.append(Upset([(registers[path], 0, bit)], f"{path}[{bit}] held wrong (drives {port})",
                             copy_of(campaign, path), hold=True))

    # Two copies wrong in different bits of one port, which the vote masks
    for name, drivers in design.fields.items():
        width = len(drivers) // 3
        pair = [drivers[0], drivers[width + 1]] if width > 1 else []
        if all(driver is not None and driver[1] in registers for driver in pair) and pair:
            bits = [(registers[driver[1]], 0, variables[registers[driver[1]]].index(driver[2]))
                    for driver in pair]
            planted.append(Upset(bits, f"{name}[0] of copy 0 and {name}[1] of copy 1 held wrong",
                                 copy_of(campaign, pair[0][1]), hold=True, spread=True))
            break
    return planted


# ===========================================================================
# Tables the benches read
# ===========================================================================
def make_tables(folder, needed):
    if "twiddle" in needed:
        (folder / "twiddle").mkdir(parents=True, exist_ok=True)
        subprocess.run([sys.executable, str(ROOT / "tools" / "gen_twiddle.py"), "--out",
                        str(folder / "twiddle")], check=True, capture_output=True)
    if "phase" in needed:
        (folder / "phase").mkdir(parents=True, exist_ok=True)
        subprocess.run([sys.executable, str(ROOT / "tools" / "gen_phase_table.py"), "--out",
                        str(folder / "phase")], check=True, capture_output=True)


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Upset campaigns on triplicated state and SECDED RAMs.")
    parser.add_argument("--build", default=str(ROOT / "build" / "fault"))
    parser.add_argument("--only", action="append", default=[], help="campaign name pattern")
    parser.add_argument("--full", action="store_true", help="every bit at several times, more words")
    parser.add_argument("--plant", action="store_true",
                        help="upsets outside the protection, which the campaign must report")
    parser.add_argument("--observe", action="store_true",
                        help="every bit in all three copies at once, to measure what the stimulus sees")
    parser.add_argument("--voted", action="append", default=[], metavar="CAMPAIGN=PORT,...",
                        help="replaces a campaign's voted ports, to check that a wrong list fails")
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) - 1))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--list", action="store_true")
    options = parser.parse_args()

    SLOTS.count = SLOTS.free = max(1, options.jobs)
    build_folder = pathlib.Path(options.build).resolve()
    tables = build_folder / "tables"
    replaced = {}
    for text in options.voted:
        name, _, ports = text.partition("=")
        replaced[name] = tuple(port for port in ports.split(",") if port)
    selected = [dataclasses.replace(campaign, voted=replaced.get(campaign.name, campaign.voted))
                for campaign in campaigns(tables)]
    selected = [campaign for campaign in selected
                if any(re.search(pattern, campaign.name) for pattern in options.only)
                or (not options.only and (options.full or not campaign.full_only))]
    if options.list:
        for campaign in campaigns(tables):
            note = "with --full" if campaign.full_only else ""
            print(f"{campaign.name:18} {campaign.kind:7} {campaign.unit:20} {note}")
        return 0
    if not selected:
        print("no campaign selected")
        print("0 passed, 1 failed")
        return 1
    if options.plant or options.observe:
        selected = [campaign for campaign in selected if campaign.kind == "tmr"]

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            print(f"{tool} not found")
            print("0 passed, 1 failed")
            return 1
    build_folder.mkdir(parents=True, exist_ok=True)
    try:
        make_tables(tables, {table for campaign in selected for table in campaign.tables})
    except (subprocess.CalledProcessError, OSError) as error:
        print(f"tables not written: {error}")
        print(f"0 passed, {len(selected)} failed")
        return 1
    options.mode = "plant" if options.plant else "observe" if options.observe else "check"

    groups = {}
    for campaign in selected:
        key = (campaign.bench, campaign.bench_parameters, campaign.name if campaign.build_alone else "")
        groups.setdefault(key, []).append(campaign)

    passed = failed = 0
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool, \
            concurrent.futures.ThreadPoolExecutor(max_workers=len(groups)) as outer:
        ordered = sorted(groups.values(), key=lambda group: -max(c.build_jobs for c in group))
        futures = [outer.submit(run_group, group, options, pool, build_folder, tables)
                   for group in ordered]
        for group, future in zip(ordered, futures):
            try:
                for outcome in future.result():
                    outcomes[outcome.name] = outcome
            except Exception as error:  # noqa: BLE001, a crash is a failed campaign
                for campaign in group:
                    outcomes[campaign.name] = Outcome(campaign.name, f"{campaign.name}: cannot run "
                                                      f"({type(error).__name__}: {error})", False, [str(error)])
    for campaign in selected:
        outcome = outcomes[campaign.name]
        verdict = "PASS" if outcome.passed else "FAIL"
        print(f"{verdict} {outcome.line}", flush=True)
        for failure in outcome.failures[:8]:
            print(f"    {failure}")
        if len(outcome.failures) > 8:
            print(f"    ... {len(outcome.failures) - 8} more under {build_folder}, in the campaign's folder")
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
