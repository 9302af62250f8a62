#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fault_engine.py : engine-level upsets in the top-level testbench
# ---------------------------------------------------------------------------
import argparse
import collections
import dataclasses
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))
import fault_inject  # noqa: E402

RTL = ROOT / "rtl"
TIMES = ROOT / "tests" / "cases" / "fault_engine_times.txt"
CASE = "normal"
MODEL = [ROOT / "build" / "model" / "csar_model"]
LOG2N = 6

# Copies that the placement pattern does not name: the reset synchronizers
# of rst_domain (sync0 to sync2), the stages of rst_fanout and the wrapped
# registers of phase_hold_copy
EXTRA_COPIES = r"^(.*?)(?:\.sync|\.stage\[|u_wrap_)([012abc])\b"

# Flops with an asynchronous reset hold a value between the reset and the
# next clock even when their input is a constant
ASYNC_FLOPS = ("$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre")

# Sources of the syndrome logic. The pipes check a read word with an
# encoder, whose cells alone would also match the write side.
DECODERS = ("secded_decode.v", "mem_secded_pipe.v", "phase_secded_pipe.v")

# Removal is timed for 200 us after the flip and checked again at the end
LATE = 1.0e9

SLOT_NAMES = ("FREE", "INGEST", "READY", "PASS1", "PASS2", "DRAIN")

# Register map
STATUS_REGISTER = 0x0002
CORRECTED_REGISTER = 0x004A
UNCORRECTABLE_REGISTER = 0x004B


# ===========================================================================
# Netlist
# ===========================================================================
@dataclasses.dataclass
class Target:
    path: str
    width: int
    words: int = 0
    offset: int = 0
    upto: bool = False
    copy: int = -1
    group: str = ""
    peers: tuple = ()
    kind: str = "copy"   # copy or secded

    def index(self, position):
        return self.offset + (self.width - 1 - position if self.upto else position)


def elaborate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    tables = folder / "tables"
    tables.mkdir(exist_ok=True)
    subprocess.run([sys.executable, str(ROOT / "tools" / "gen_twiddle.py"), "--out", str(tables)],
                   check=True, capture_output=True)
    subprocess.run([sys.executable, str(ROOT / "tools" / "gen_phase_table.py"), "--out", str(tables)],
                   check=True, capture_output=True)

    # The I/O and clock primitives are black boxes, they hold no copies.
    # SYNTHESIS is undefined, as in the simulation.
    data = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True)
    cells = pathlib.Path(data.stdout.strip()) / "ecp5" / "cells_bb.v"
    (folder / "pad.v").write_text("module BB (input I, input T, output O, inout B);\nendmodule\n")
    script = folder / "elaborate.ys"
    script.write_text("\n".join([
        f"read_slang {RTL / 'engine_top.v'} {folder / 'pad.v'} {cells} -y {RTL} --libext .v "
        f"--top engine_top -G LOG2N={LOG2N} -D TABLE_DIR=\"{tables}\" -D TB_HOOKS -U SYNTHESIS",
        "proc",
        "memory_collect",
        f"write_rtlil {folder / 'engine.il'}",
    ]) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "elaborate.log"), "-s", str(script)],
                            capture_output=True, text=True, cwd=folder, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed: {(result.stderr or result.stdout).strip()[-400:]}")
    return (folder / "engine.il").read_text(), tables


def cell_sources(text):
    """Source file of every cell, by cell name."""
    sources, source = {}, ""
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "attribute" and words[1] == "\\src":
            source = words[2].strip('"').split(":")[0]
        elif words and words[0] == "cell":
            sources[fault_inject.unescape(words[2])] = pathlib.Path(source).name
            source = ""
        elif words and words[0] in ("wire", "memory", "process", "module"):
            source = ""
    return sources


def async_constant_flops(modules, module_name, prefix, found):
    module = modules[module_name]
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in modules:
            async_constant_flops(modules, kind, f"{prefix}{cell_name}.", found)
        elif kind in ASYNC_FLOPS and fault_inject.constant(cell["connections"].get("D", "")):
            for wire_name in fault_inject.sigspec_wires(cell["connections"].get("Q", "")):
                wire = module["wires"].get(wire_name)
                if wire and fault_inject.public(wire_name):
                    found.append(fault_inject.Variable(f"{prefix}{wire_name}", wire["width"],
                                                       offset=wire["offset"], upto=wire["upto"]))


def copy_index(match):
    return "012abc".index(match.group(2)) % 3


def find_copies(variables, patterns):
    """Registers named as a copy, grouped with their peers. A group must
    have one register per copy, all of one width."""
    targets, groups, problems = [], collections.defaultdict(dict), []
    for variable in variables:
        for pattern in patterns:
            match = re.search(pattern, variable.path)
            if match:
                group = variable.path[:match.start(2)] + "*" + variable.path[match.end(2):]
                groups[group][copy_index(match)] = variable
                break
    for group, members in sorted(groups.items()):
        widths = {(member.width, member.words) for member in members.values()}
        if sorted(members) != [0, 1, 2] or len(widths) != 1:
            problems.append(f"{group}: copies {sorted(members)} of widths {sorted(widths)}")
            continue
        first = len(targets)
        for copy in range(3):
            member = members[copy]
            targets.append(Target(member.path, member.width, member.words, member.offset, member.upto,
                                  copy, group))
        for copy in range(3):
            targets[first + copy].peers = tuple(first + other for other in range(3) if other != copy)
    return targets, problems


def secded_memories(modules, top, text, memories):
    """Memories read into a SECDED decoder directly or through one register."""
    module = modules[top]
    sources = fault_inject.fan_in(module)
    origin = cell_sources(text)
    wires = module["wires"]
    decoder_inputs = []
    d_of = {}
    for name, cell in module["cells"].items():
        if cell["type"] in fault_inject.FLOPS:
            q_bits = fault_inject.parse_signal(cell["connections"].get("Q", ""), wires)
            d_bits = fault_inject.parse_signal(cell["connections"].get("D", ""), wires)
            for q_bit, d_bit in zip(q_bits, d_bits):
                if q_bit is not None:
                    d_of[q_bit] = d_bit
        elif origin.get(name) in DECODERS:
            for port, signal in cell["connections"].items():
                if port not in fault_inject.CELL_OUTPUTS:
                    decoder_inputs += [bit for bit in fault_inject.parse_signal(signal, wires) if bit]
    memo, found, seen = {}, set(), set()
    frontier = [(bit, 0) for bit in decoder_inputs]
    while frontier:
        bit, depth = frontier.pop()
        if (bit, depth) in seen:
            continue
        seen.add((bit, depth))
        for item in fault_inject.cone(sources, bit, memo):
            if item[0] != "state":
                continue
            if item[2] < 0:
                found.add(item[1])
            elif depth < 2 and d_of.get((item[1], item[2])) is not None:
                frontier.append((d_of[(item[1], item[2])], depth + 1))
    return [memory for memory in memories if memory.path in found and memory.words >= 8 and memory.writable]


TARGETS = []


def netlist_targets(folder, copies_pattern):
    text, tables = elaborate(folder)
    modules, top = fault_inject.read_rtlil(text)
    if top is None:
        raise RuntimeError("no top module in the elaborated engine")
    design = fault_inject.Design([], [], [], [], [], [])
    fault_inject.walk(modules, top, "", design)
    if design.unnamed or design.latches:
        raise RuntimeError(f"unnamed flops or latches: {(design.unnamed + design.latches)[:3]}")
    registers = list(design.registers)
    async_constant_flops(modules, top, "", registers)
    copies, problems = find_copies(registers, [copies_pattern, EXTRA_COPIES])
    if problems:
        raise RuntimeError("copies without a full set of peers: " + "; ".join(problems[:4]))
    extra = sum(1 for target in copies if not re.search(copies_pattern, target.path))
    rams = [Target(memory.path, memory.width, memory.words, memory.offset, kind="secded")
            for memory in secded_memories(modules, top, text, design.memories)]
    return copies + rams, extra, tables


# ===========================================================================
# Harness
# ===========================================================================
def sv_path(target):
    return "bench.dut." + target.path


def write_targets(targets, path):
    lines = ["// Generated by tools/fault_engine.py from the elaborated engine, do not edit", "",
             "function automatic logic target_bit(input int target, input int word, input int position);",
             "    case (target)"]
    for number, target in enumerate(targets):
        select = "[word]" if target.words else ""
        select += "[position]" if target.width > 1 or target.words else ""
        lines.append(f"        {number}: target_bit = {sv_path(target)}{select};")
    lines += ["        default: target_bit = 1'bx;", "    endcase", "endfunction", "",
              "task automatic target_flip(input int target, input int word, input int position);",
              "    case (target)"]
    for number, target in enumerate(targets):
        select = "[word]" if target.words else ""
        select += "[position]" if target.width > 1 or target.words else ""
        lines.append(f"        {number}: {sv_path(target)}{select} = ~{sv_path(target)}{select};")
    lines += ["        default: $fatal(1, \"fault_engine_tb: no target %0d\", target);", "    endcase",
              "endtask", ""]
    text = "\n".join(lines)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def build(folder, tables, jobs):
    sources = (sorted((ROOT / "sim" / "ecp5").glob("*.v")) + sorted(RTL.glob("*.v")) +
               [ROOT / "sim" / "sdram" / "sdr_sdram.v", ROOT / "sim" / "link" / "lin_source.sv",
                ROOT / "sim" / "link" / "lout_sink.sv", ROOT / "sim" / "spi" / "spi_master.sv",
                ROOT / "tb" / "top" / "tb_top.sv", ROOT / "tb" / "fault" / "fault_engine_tb.sv",
                ROOT / "tb" / "fault" / "fault_engine_fork.cpp"])
    binary = folder / "obj" / "Vfault_engine_tb"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "--top-module", "fault_engine_tb",
               f"-I{ROOT / 'tb' / 'top'}", f"-I{ROOT / 'sim' / 'ecp5'}", f"-I{folder}",
               "-DTB_HOOKS", f"-DTABLE_DIR=\"{tables}\"", "-Mdir", str(folder / "obj"),
               "-o", str(binary)] + [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True, cwd=folder)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise RuntimeError("verilator failed: " + " | ".join(errors[:3]))
    return binary


# ===========================================================================
# Runs
# ===========================================================================
@dataclasses.dataclass
class Batch:
    identity: int
    time: float
    bits: list          # (target, word, position)
    kind: str = "copy"  # copy, double (two copies, must be seen), single, pair (SECDED)
    label: str = ""


@dataclasses.dataclass
class Result:
    code: str
    detail: str = ""
    returned: dict = dataclasses.field(default_factory=dict)   # bit: ns, -1 never
    registers: dict = dataclasses.field(default_factory=dict)


def prepare_case(folder):
    if folder.exists():
        shutil.rmtree(folder)
    subprocess.run([sys.executable, str(ROOT / "tools" / "tb_compare.py"), "prepare", "--model", str(MODEL[0]), "--case", CASE,
                    "--dir", str(folder), "--log2n", str(LOG2N), "--seed", "1"], check=True,
                   capture_output=True)


def write_plan(batches, targets, path):
    with open(path, "w") as handle:
        for batch in sorted(batches, key=lambda item: item.time):
            handle.write(f"batch {batch.identity} {batch.time:.3f} {len(batch.bits)}\n")
            for target, word, position in batch.bits:
                peers = targets[target].peers if batch.kind == "copy" else ()
                peer_a, peer_b = (peers + (-1, -1))[:2]
                handle.write(f"{target} {word} {position} {peer_a} {peer_b}\n")


def simulate(binary, folder, batches, targets, jobs, timeout):
    """One clean run that forks a copy for every batch. Returns the clean
    case folder and the folder of the copies."""
    case = folder / "case"
    children = folder / "upsets"
    prepare_case(case)
    if children.exists():
        shutil.rmtree(children)
    children.mkdir(parents=True)
    plan = folder / "plan.txt"
    write_plan(batches, targets, plan)
    with open(case / "sim.log", "w") as log:
        result = subprocess.run([str(binary), f"+case={CASE}", f"+dir={case}", "+seed=1", "+table=backdoor",
                                 f"+plan={plan}", f"+children={children}", f"+jobs={max(1, jobs - 1)}"],
                                stdout=log, stderr=subprocess.STDOUT, cwd=folder, timeout=timeout)
    if result.returncode != 0:
        raise RuntimeError(f"clean run exit {result.returncode}, see {case / 'sim.log'}")
    return case, children


def log_registers(path):
    registers = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[1] == "reg":
            registers[int(fields[2], 16)] = int(fields[3], 16)
    return registers


def pin_events(path, after):
    events = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[:2] == ["fault", "pins"] and float(fields[2]) > after:
            events.append(tuple(fields[2:]))
    return events


def score(case, folder, batch, clean_registers, log2n=LOG2N):
    log = folder / "sim.log"
    if not log.exists():
        return Result("CRASH", "no simulator log")

    # Inputs of the case, which the scoreboard reads beside the outputs
    for source in case.iterdir():
        if not (folder / source.name).exists():
            shutil.copy(source, folder / source.name)
    text = log.read_text()
    if f"fault end batch {batch.identity}" not in text:
        return Result("CRASH", "the run ended without its report: " + " | ".join(text.splitlines()[-2:]))
    if "fault untaken" in text:
        return Result("NODEPOSIT", "a flip did not read back")
    if "fault disagree" in text:
        return Result("NAMING", "peers disagreed before the flip")
    checked = subprocess.run([sys.executable, str(ROOT / "tools" / "tb_compare.py"), "check", "--model", str(MODEL[0]), "--log2n",
                              str(log2n), str(folder)], capture_output=True, text=True)
    verdict = checked.stdout.strip().splitlines()[0] if checked.stdout.strip() else checked.stderr[-200:]
    registers = log_registers(folder / "tb_log.txt")
    returned = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:2] == ["fault", "bit"] and len(fields) == 9:
            key = (int(fields[2]), int(fields[3]), int(fields[4]))
            # A copy still apart after the poll window but equal at the end
            # of the case returned in between, which counts as late
            value = float(fields[6])
            returned[key] = -1.0 if fields[8] != "1" else LATE if value < 0 else value
    flipped = re.search(r"fault flipped batch \d+ at ([\d.]+)", text)
    after = float(flipped.group(1)) if flipped else 0.0
    pins = pin_events(log, after) != pin_events(case / "sim.log", after)
    ignore = set()
    if batch.kind == "single":
        ignore = {CORRECTED_REGISTER}
    changed = sorted(address for address in set(clean_registers) | set(registers)
                     if address not in ignore and clean_registers.get(address) != registers.get(address))
    if batch.kind == "pair":
        status = registers.get(STATUS_REGISTER, 0)
        flagged = bool(status & 0x10) and registers.get(UNCORRECTABLE_REGISTER, 0) > 0
        if checked.returncode == 0 and not flagged:
            return Result("UNREAD", "no flag and no output change", registers=registers)
        if not flagged:
            return Result("UNFLAGGED", verdict, registers=registers)
        return Result("FLAGGED", verdict, registers=registers)
    if batch.kind in ("double", "mirror"):
        returned = {}
    if checked.returncode != 0 or changed or pins:
        detail = verdict
        if changed:
            detail += ", registers " + " ".join(f"{address:04X}" for address in changed)
        if pins:
            detail += ", fault or irq pin"
        return Result("ESCAPE", detail, returned, registers)
    if any(value < 0 for value in returned.values()):
        return Result("STUCK", "a copy never agreed with its peers again", returned, registers)
    return Result("PASS", verdict, returned, registers)


def timeline(case):
    """Slot states of the clean run, as (time, states)."""
    states = []
    for line in (case / "sim.log").read_text().splitlines():
        fields = line.split()
        if fields[:2] == ["fault", "slots"] and len(fields) == 7:
            states.append((float(fields[2]), tuple(int(value) for value in fields[3:])))
    return states


def states_at(states, moment):
    current = (0, 0, 0, 0)
    for when, values in states:
        if when > moment:
            break
        current = values
    return current


def case_end(case):
    for line in reversed((case / "tb_log.txt").read_text().splitlines()):
        fields = line.split()
        if len(fields) == 2 and fields[1] == "end":
            return float(fields[0])
    raise RuntimeError("the clean run has no end line")


def draw_times(states, end, count, generator):
    """Two times in every stretch of constant slot states longer than 1 us,
    the set-up and the register reads included, and the rest spread by
    length over the stretches in which a block is in flight."""
    bounds = [when for when, _ in states] + [end - 5000.0]
    stretches = [(start, stop) for start, stop in zip(bounds, bounds[1:]) if stop - start > 1000.0]
    times = [generator.uniform(start, stop) for start, stop in stretches for _ in range(2)]
    busy = [(start, stop) for start, stop in stretches if any(states_at(states, start))]
    total = sum(stop - start for start, stop in busy)
    while len(times) < count:
        point = generator.uniform(0.0, total)
        for start, stop in busy:
            if point < stop - start:
                times.append(start + point)
                break
            point -= stop - start
    return sorted(float(int(moment)) + 0.137 for moment in times)


def read_times(path):
    times = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            times.append(float(line.split()[0]))
    if not times:
        raise RuntimeError(f"no flip times in {path}")
    return sorted(times)


# ===========================================================================
# Batches
# ===========================================================================
def copy_batches(targets, times, seed, start=0):
    """Every bit of every copy once. Bits of one copy are shuffled and cut
    into as many batches as there are times for that copy."""
    generator = random.Random(seed)
    batches = []
    for copy in range(3):
        bits = [(number, word, target.index(position) if not target.words else position)
                for number, target in enumerate(targets) if target.kind == "copy" and target.copy == copy
                for word in (range(target.offset, target.offset + target.words) if target.words else [0])
                for position in range(target.width)]
        generator.shuffle(bits)
        slots = times[copy::3]
        for index, moment in enumerate(slots):
            chunk = bits[index::len(slots)]
            if chunk:
                batches.append(Batch(start + len(batches), moment, sorted(chunk), "copy",
                                     f"copy {copy} at {moment:.3f} ns"))
    return batches


def double_batches(targets, times, seed, count, start):
    """The same bits in copies 0 and 1 at once, which the vote cannot mask."""
    generator = random.Random(seed + 1000)
    groups = [number for number, target in enumerate(targets) if target.kind == "copy" and target.copy == 0]
    batches = []
    for index in range(count):
        number = generator.choice(groups)
        target = targets[number]
        position = target.index(generator.randrange(target.width))
        word = target.offset + generator.randrange(target.words) if target.words else 0
        peer = target.peers[0]
        moment = times[generator.randrange(len(times))]
        batches.append(Batch(start + index, moment, [(number, word, position), (peer, word, position)],
                             "double", f"{target.group}[{position}] in copies 0 and 1 at {moment:.3f} ns"))
    return batches


def mirrored_batches(batches, count, seed, start):
    """Copy batches flipped in the next copy as well, which must escape."""
    chosen = random.Random(seed + 3000).sample(batches, min(count, len(batches)))
    mirrored = []
    for index, batch in enumerate(chosen):
        bits = batch.bits + [(TARGETS[number].peers[0], word, position) for number, word, position in batch.bits]
        mirrored.append(Batch(start + index, batch.time, bits, "mirror",
                              f"batch {batch.identity} in two copies at {batch.time:.3f} ns"))
    return mirrored


def ram_batches(targets, times, seed, start, words_per_batch):
    """Single errors in every bit position of every SECDED RAM, in distinct
    words, several words of each RAM to a batch, and double errors one to a
    batch."""
    generator = random.Random(seed + 2000)
    rams = [(number, target) for number, target in enumerate(targets) if target.kind == "secded"]
    singles = []
    for number, target in rams:
        positions = list(range(target.width))
        generator.shuffle(positions)
        words = generator.sample(range(target.words), min(target.words, target.width))
        for position, word in zip(positions, words * (target.width // len(words) + 1)):
            singles.append((number, target.offset + word, position))
    batches = []
    by_ram = collections.defaultdict(list)
    for bit in singles:
        by_ram[bit[0]].append(bit)
    rounds = max((len(bits) + words_per_batch - 1) // words_per_batch for bits in by_ram.values())
    for index in range(rounds):
        chunk = [bit for bits in by_ram.values() for bit in bits[index * words_per_batch:(index + 1) * words_per_batch]]
        moment = times[generator.randrange(len(times))]
        batches.append(Batch(start + len(batches), moment, chunk, "single",
                             f"{len(chunk)} single errors at {moment:.3f} ns"))
    for number, target in rams:
        for _ in range(2):
            word = target.offset + generator.randrange(target.words)
            first, second = sorted(generator.sample(range(target.width), 2))
            moment = times[generator.randrange(len(times))]
            batches.append(Batch(start + len(batches), moment, [(number, word, first), (number, word, second)],
                                 "pair", f"{target.path}[{word}][{first},{second}] at {moment:.3f} ns"))
    return batches


# ===========================================================================
# Main
# ===========================================================================
def run_round(binary, folder, batches, targets, jobs, timeout, rescore=False):
    plan = folder / "plan.txt"
    if rescore and plan.exists():
        # Scores the copies of an earlier run of the same plan again
        write_plan(batches, targets, folder / "plan.new")
        if (folder / "plan.new").read_text() != plan.read_text():
            raise RuntimeError(f"the plan in {folder} differs from this one, run it again")
        case, children = folder / "case", folder / "upsets"
    else:
        case, children = simulate(binary, folder, batches, targets, jobs, timeout)
    clean = subprocess.run([sys.executable, str(ROOT / "tools" / "tb_compare.py"), "check", "--model", str(MODEL[0]), "--log2n",
                            str(LOG2N), str(case)], capture_output=True, text=True)
    if clean.returncode != 0:
        raise RuntimeError(f"the clean run fails its own case: {clean.stdout.strip()[:200]}")
    registers = log_registers(case / "tb_log.txt")
    results = {batch.identity: score(case, children / f"b{batch.identity}", batch, registers)
               for batch in batches}
    return results, case


def bit_name(targets, bit):
    target = targets[bit[0]]
    word = f"[{bit[1]}]" if target.words else ""
    return f"{target.path}{word}[{bit[2]}]"


def main():
    parser = argparse.ArgumentParser(description="Engine-level upsets in the top-level testbench.")
    parser.add_argument("--build", default=str(ROOT / "build" / "fault_engine"))
    parser.add_argument("--model", default=str(MODEL[0]), help="csar_model tool of the case inputs")
    parser.add_argument("--copies", required=True, help="copy naming, the TMR_COPIES pattern")
    parser.add_argument("--times", default=str(TIMES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--subset", type=int, default=0, help="copy batches drawn for a short run, 0 for all")
    parser.add_argument("--doubles", type=int, default=48, help="sampled bits flipped in two copies")
    parser.add_argument("--mirrored", type=int, default=3, help="copy batches flipped in two copies")
    parser.add_argument("--no-rams", action="store_true")
    parser.add_argument("--rescore", action="store_true", help="scores the first round of an earlier run again")
    parser.add_argument("--jobs", type=int, default=5)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--draw", type=int, default=0, metavar="COUNT",
                        help="draws COUNT flip times from the clean run into --times and stops")
    options = parser.parse_args()

    for tool in ("yosys", "verilator", "yosys-config"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} not found")
            return 1
    try:
        if re.compile(options.copies).groups < 2:
            raise RuntimeError(f"copy pattern {options.copies} has no second group naming the copy")
        times = [] if options.draw else read_times(pathlib.Path(options.times))
    except (OSError, ValueError, RuntimeError, re.error) as error:
        print(f"FAIL cannot run ({error})")
        return 1
    MODEL[0] = pathlib.Path(options.model).resolve()
    started = time.time()
    folder = pathlib.Path(options.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        targets, extra, tables = netlist_targets(folder / "netlist", options.copies)
        TARGETS[:] = targets
        write_targets(targets, folder / "fault_engine_targets.svh")
        binary = build(folder, tables, options.jobs)
    except (RuntimeError, subprocess.CalledProcessError) as error:
        print(f"FAIL cannot run ({error})")
        return 1
    copies = [target for target in targets if target.kind == "copy"]
    rams = [target for target in targets if target.kind == "secded"]
    copy_bits = sum(target.width * max(1, target.words) for target in copies)
    extra_bits = sum(target.width for target in copies if not re.search(options.copies, target.path))
    print(f"targets: {len(copies)} registers in copies, {copy_bits} bits ({extra} registers, {extra_bits} bits "
          f"named outside the copy pattern), {len(rams)} SECDED RAMs", flush=True)
    with open(folder / "targets.txt", "w") as handle:
        for number, target in enumerate(targets):
            handle.write(f"{number} {target.kind} {target.copy} {target.width} {target.words} {target.path}\n")

    if options.draw:
        results, case = run_round(binary, folder / "draw", [], targets, options.jobs, options.timeout)
        states = timeline(case)
        end = case_end(case)
        times = draw_times(states, end, options.draw, random.Random(options.seed))
        with open(options.times, "w") as handle:
            handle.write(f"# Flip times in ns of the engine upset campaign, case {CASE}, LOG2N {LOG2N}\n")
            handle.write(f"# Generated by tools/fault_engine.py --draw {options.draw} --seed {options.seed}\n")
            for moment in times:
                names = " ".join(SLOT_NAMES[value] for value in states_at(states, moment))
                handle.write(f"{moment:12.3f}  {names}\n")
        print(f"{len(times)} times written to {options.times}")
        return 0

    batches = copy_batches(targets, times, options.seed)
    if options.subset:
        batches = random.Random(options.seed).sample(batches, min(options.subset, len(batches)))
    batches += mirrored_batches(batches, options.mirrored, options.seed, 9000)
    batches += double_batches(targets, times, options.seed, options.doubles, 10000)
    if rams and not options.no_rams:
        ram_list = ram_batches(targets, times, options.seed, 20000, 8)
        if options.subset:
            ram_list = [batch for batch in ram_list if batch.kind == "single"][:1] + \
                       [batch for batch in ram_list if batch.kind == "pair"][:2]
        batches += ram_list

    try:
        results, case = run_round(binary, folder / "round0", batches, targets, options.jobs, options.timeout,
                                  options.rescore)
    except (RuntimeError, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cannot run ({error})")
        return 1
    states = timeline(case)
    covered = collections.Counter()
    for batch in batches:
        for value in set(states_at(states, batch.time)):
            covered[SLOT_NAMES[value]] += 1

    # Bisection of copy batches that escaped, down to single bits. A STUCK
    # batch needs none, because removal is timed per bit.
    escaped_bits = []
    pending = [(batch, results[batch.identity]) for batch in batches
               if batch.kind == "copy" and results[batch.identity].code not in ("PASS", "STUCK")]
    round_number = 1
    next_identity = 30000
    while pending:
        split = []
        for batch, result in pending:
            if len(batch.bits) == 1:
                escaped_bits.append((batch, result))
                continue
            half = len(batch.bits) // 2
            for part in (batch.bits[:half], batch.bits[half:]):
                split.append(Batch(next_identity, batch.time, part, "copy", batch.label))
                next_identity += 1
        if not split:
            break
        try:
            found, _ = run_round(binary, folder / f"round{round_number}", split, targets, options.jobs,
                                 options.timeout)
        except (RuntimeError, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
            print(f"FAIL cannot bisect ({error})")
            return 1
        pending = [(batch, found[batch.identity]) for batch in split
                   if found[batch.identity].code not in ("PASS", "STUCK")]
        round_number += 1

    # Report
    copy_results = [(batch, results[batch.identity]) for batch in batches if batch.kind == "copy"]
    flipped = sum(len(batch.bits) for batch, _ in copy_results)
    masked = sum(len(batch.bits) for batch, result in copy_results if result.code in ("PASS", "STUCK"))
    removal = [value for _, result in copy_results for value in result.returned.values() if 0 <= value < LATE]
    late = [(bit, batch) for batch, result in copy_results for bit, value in result.returned.items() if value == LATE]
    never = [(bit, batch) for batch, result in copy_results for bit, value in result.returned.items() if value < 0]
    doubles = [(batch, results[batch.identity]) for batch in batches if batch.kind == "double"]
    seen = sum(1 for _, result in doubles if result.code == "ESCAPE")
    mirrors = [(batch, results[batch.identity]) for batch in batches if batch.kind == "mirror"]
    mirrors_seen = sum(1 for _, result in mirrors if result.code == "ESCAPE")
    groups = sum(target.width * max(1, target.words) for target in TARGETS
                 if target.kind == "copy" and target.copy == 0)
    slow = sorted(((value, bit, batch) for batch, result in copy_results
                   for bit, value in result.returned.items() if value > 20.0), reverse=True)
    singles = [(batch, results[batch.identity]) for batch in batches if batch.kind == "single"]
    pairs = [(batch, results[batch.identity]) for batch in batches if batch.kind == "pair"]

    failures = []
    lines = [f"copies: {len(copy_results)} batches, {flipped} of {copy_bits} bits flipped, {masked} masked, "
             f"{flipped - masked} in batches that changed an output or did not run",
             f"removal: {len(removal)} bits returned to their peers, longest {max(removal) if removal else 0:.3f} ns, "
             f"{sum(1 for value in removal if value > 20.0)} after more than 20 ns, {len(late)} after more than 200 us, "
             f"{len(never)} never",
             f"two copies: {len(mirrors)} batches flipped in two copies, {mirrors_seen} changed the outputs",
             f"observable: {seen} of {len(doubles)} sampled bits flipped in copies 0 and 1 changed the outputs, "
             f"of {groups} bits per copy",
             "states hit: " + ", ".join(f"{name} {covered[name]}" for name in SLOT_NAMES)]
    for batch, result in copy_results:
        if result.code not in ("PASS", "STUCK"):
            failures.append(f"{result.code} batch {batch.identity} ({batch.label}, {len(batch.bits)} bits): "
                            f"{result.detail}")
    for batch, result in escaped_bits:
        failures.append(f"{result.code} {bit_name(targets, batch.bits[0])} at {batch.time:.3f} ns: {result.detail}")
    for bit, batch in never:
        failures.append(f"NEVER {bit_name(targets, bit)} flipped at {batch.time:.3f} ns")
    for value, bit, batch in slow:
        after = "more than 200 us" if value == LATE else f"{value:.0f} ns"
        lines.append(f"    slow {bit_name(targets, bit)} returned after {after}, flipped at {batch.time:.3f} ns")
    if mirrors_seen == 0:
        failures.append("HARNESS no upset of two copies changed the outputs")
    for batch, result in mirrors:
        lines.append(f"    {result.code.lower()} {batch.label}: {result.detail}")
    for batch, result in doubles:
        if result.code == "ESCAPE":
            lines.append(f"    observable {bit_name(targets, batch.bits[0])} at {batch.time:.3f} ns")
    for batch, result in doubles + mirrors:
        if result.code == "CRASH":
            failures.append(f"CRASH double {batch.label}: {result.detail}")
    if singles or pairs:
        corrected = sum(result.registers.get(CORRECTED_REGISTER, 0) for _, result in singles)
        injected = sum(len(batch.bits) for batch, _ in singles)
        good = sum(len(batch.bits) for batch, result in singles if result.code == "PASS")
        flagged = sum(1 for _, result in pairs if result.code == "FLAGGED")
        unread = sum(1 for _, result in pairs if result.code == "UNREAD")
        lines.append(f"SECDED: {', '.join(target.path for target in rams)}")
        lines.append(f"SECDED singles: {injected} in {len(singles)} batches, {good} with outputs bit-exact, "
                     f"SECDED_CORRECTED counted {corrected}")
        lines.append(f"SECDED doubles: {len(pairs)}, {flagged} flagged in STATUS.FAULT and SECDED_UNCORRECTABLE, "
                     f"{unread} never read before the case ended, "
                     f"{len(pairs) - flagged - unread} changed an output unflagged")
        for batch, result in singles:
            if result.code != "PASS":
                failures.append(f"{result.code} singles batch {batch.identity} ({batch.label}): {result.detail}")
        for batch, result in pairs:
            if result.code not in ("FLAGGED", "UNREAD"):
                failures.append(f"{result.code} double error {batch.label}: {result.detail}")
            elif result.code == "UNREAD":
                lines.append(f"    unread {batch.label}")
    elif not options.no_rams:
        failures.append("no SECDED RAM found in the netlist")
    lines.append(f"time {time.time() - started:.0f} s")

    report = "\n".join(lines + failures) + "\n"
    (folder / "report.txt").write_text(report)
    print(report, end="")
    print("PASS" if not failures else f"FAIL {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
